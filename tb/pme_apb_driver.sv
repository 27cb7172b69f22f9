// Occlusion-PME APB master for the configuration registers
module pme_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import pme_tb_pkg::*;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // pclk edges since presetn was released, saturating
  int unsigned release_edges = 0;

  always @(posedge pclk)
    if (presetn !== 1'b1)
      release_edges <= 0;
    else if (release_edges < 8)
      release_edges <= release_edges + 1;

  // Every access completes in its first access cycle, except that pready
  // may stay low up to the second edge after presetn is released.
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] value,
                        output bit [31:0] read_value, output bit error);
    int waits;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = value;

    @(negedge pclk);
    penable = 1;

    @(posedge pclk);
    waits = 0;
    while (pready !== 1'b1 && waits < 16) begin
      #0.1;
      if (release_edges > 2)
        waits++;
      @(posedge pclk);
    end
    if (waits != 0)
      fail("register access", $sformatf("%0d wait states at offset %03h", waits, address));
    read_value = prdata;
    if (fault == "apb_data" && !write && address == 12'h004)
      read_value[5] = !read_value[5];
    error = pslverr === 1'b1;

    @(negedge pclk);
    psel = 0;
    penable = 0;
  endtask

  // pready low from the first edge that samples presetn asserted; power-up is not counted
  bit in_reset = 1'b1;
  int unsigned first_edges = 0;

  always @(posedge pclk) begin
    if (presetn === 1'b0 && (pready !== 1'b0 || fault == "apb_reset_ready" ||
                             (fault == "apb_first_edge" && !in_reset)))
      fail("register reset", $sformatf("apb_pready high at the %s edge with presetn asserted",
           in_reset ? "a later" : "first"));
    if (presetn === 1'b0 && !in_reset)
      first_edges++;
    in_reset = presetn !== 1'b1;
  end

endmodule
