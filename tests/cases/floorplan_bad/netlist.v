// Netlist behind bad.def, for the outline's utilization
module occlusion_pme (clk_core, scan_en, src_arvalid);
  input clk_core;
  input scan_en;
  output src_arvalid;

  DFFHQNx1_ASAP7_75t_R plain_q (
    .CLK(clk_core),
    .QN(src_arvalid)
  );
  fakeregfile_128x64 u_regfile (
    .rclk(clk_core)
  );
endmodule
