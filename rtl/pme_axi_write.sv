// Destination write back end at the east edge.
// A write leaves the chain once both the AW and the W port register are free
// or being emptied, and the two halves then complete their handshakes
// independently. Write responses are registered at the B port and sent west
// to the lanes.
module pme_axi_write
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // tail of the write chain
  input  logic              chain_valid,
  output logic              chain_ready,
  input  logic [1:0]        chain_lane,
  // a line address, bits [5:0] are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [ADDR_W-1:0] chain_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DATA_W-1:0] chain_data,
  input  logic [BE_W-1:0]   chain_strb,

  // head of the B return
  output logic              bbus_valid,
  output logic [1:0]        bbus_lane,
  output logic [1:0]        bbus_resp,

  // AXI4 AW
  output logic              dst_awvalid,
  input  logic              dst_awready,
  output logic [ADDR_W-1:0] dst_awaddr,
  output logic [5:0]        dst_awid,
  output logic [7:0]        dst_awlen,
  output logic [2:0]        dst_awsize,
  output logic [1:0]        dst_awburst,

  // AXI4 W
  output logic              dst_wvalid,
  input  logic              dst_wready,
  output logic [DATA_W-1:0] dst_wdata,
  output logic [BE_W-1:0]   dst_wstrb,
  output logic              dst_wlast,

  // AXI4 B
  input  logic              dst_bvalid,
  output logic              dst_bready,
  // only the lane field of the ID is used, the rest is zero by construction
  // verilator lint_off UNUSEDSIGNAL
  input  logic [5:0]        dst_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]        dst_bresp
);

  logic       aw_free;
  logic       w_free;
  logic       take;
  logic [1:0]             aw_lane;
  logic [LINE_ADDR_W-1:0] aw_line;

  // chain_ready follows the port readies within the cycle, so that the two
  // port registers are the only storage here
  assign aw_free = !dst_awvalid || dst_awready;
  assign w_free = !dst_wvalid || dst_wready;
  assign chain_ready = aw_free && w_free;
  assign take = chain_valid && chain_ready;

  // AW port register
  always_ff @(posedge clk) begin
    if (rst) begin
      dst_awvalid <= 1'b0;
    end else if (aw_free) begin
      dst_awvalid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_free) begin
      aw_line <= chain_addr[ADDR_W-1:6];
      aw_lane <= chain_lane;
    end
  end

  assign dst_awaddr = {aw_line, 6'b000000};
  assign dst_awid = {aw_lane, 4'b0000};
  assign dst_awlen = 8'd0;
  assign dst_awsize = 3'd6;
  assign dst_awburst = 2'd1;

  // W port register
  always_ff @(posedge clk) begin
    if (rst) begin
      dst_wvalid <= 1'b0;
    end else if (w_free) begin
      dst_wvalid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (w_free) begin
      dst_wdata <= chain_data;
      dst_wstrb <= chain_strb;
    end
  end

  assign dst_wlast = 1'b1;

  // B port register
  always_ff @(posedge clk) begin
    if (rst) begin
      dst_bready <= 1'b0;
      bbus_valid <= 1'b0;
    end else begin
      dst_bready <= 1'b1;
      bbus_valid <= dst_bvalid && dst_bready;
    end
  end

  always_ff @(posedge clk) begin
    bbus_lane <= dst_bid[5:4];
    bbus_resp <= dst_bresp;
  end

endmodule
