// Formal statements and the cut tag RAM, read by the Yosys Verilog frontend
// with -formal. The SystemVerilog frontend must ignore assertions, since it
// cannot elaborate the concurrent ones in the lane's RTL, so it takes these
// modules as black boxes.

module formal_assert (
  input wire enable,
  input wire holds
);
  always @* if (enable) assert (holds);
endmodule

module formal_assume (
  input wire enable,
  input wire holds
);
  always @* if (enable) assume (holds);
endmodule

// Tag RAM macro with free read data. Nothing is stored, so any word can come
// back, which covers every word the real macro returns.
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);
  (* anyseq *) wire [63:0] word;

  assign rd_out = word;
endmodule
