module occlusion_pme (clk_core,
    scan_en,
    host_wr_data,
    host_wr_ready);
 input clk_core;
 input scan_en;
 input [1:0] host_wr_data;
 output host_wr_ready;

 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(clk_core),
    .D(host_wr_data[0]),
    .QN(host_wr_ready));
endmodule
