// Destination write back end at the east edge.
// Each write from the chain enters a two-entry AW buffer and a two-entry W
// buffer at once, and each buffer drives its port from the head entry and
// completes its own handshakes. The port readies reach only the buffers'
// select, occupancy and valid registers and the registered chain_ready, so
// the chain and the wide entries never see them within the cycle. Write
// responses are registered at the B port and sent west to the lanes.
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

  logic push;

  assign push = chain_valid && chain_ready;

  // Both buffers are written at once, so they share the write pointer. The
  // entry it points to is empty whenever chain_ready is high.
  logic write_ptr;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
    end
  end

  // AW buffer
  logic [LINE_ADDR_W-1:0] aw_line [2];
  logic [1:0]             aw_lane [2];
  logic                   aw_select;
  logic                   aw_full;
  logic                   aw_pop;
  logic                   aw_valid_next;
  logic                   aw_full_next;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && write_ptr == 1'(entry)) begin
        aw_line[entry] <= chain_addr[ADDR_W-1:6];
        aw_lane[entry] <= chain_lane;
      end
    end
  end

  assign dst_awaddr = {aw_line[aw_select], 6'b000000};
  assign dst_awid = {aw_lane[aw_select], 4'b0000};
  assign dst_awlen = 8'd0;
  assign dst_awsize = 3'd6;
  assign dst_awburst = 2'd1;

  assign aw_pop = dst_awvalid && dst_awready;

  always_comb begin
    aw_valid_next = dst_awvalid;
    aw_full_next = aw_full;
    if (push && !aw_pop) begin
      aw_valid_next = 1'b1;
      aw_full_next = dst_awvalid;
    end
    if (aw_pop && !push) begin
      aw_valid_next = aw_full;
      aw_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dst_awvalid <= 1'b0;
      aw_full <= 1'b0;
      aw_select <= 1'b0;
    end else begin
      dst_awvalid <= aw_valid_next;
      aw_full <= aw_full_next;
      aw_select <= aw_select ^ aw_pop;
    end
  end

  // W buffer
  localparam int W_GROUPS = DATA_W / 64 + 1;

  logic [DATA_W-1:0]   w_data [2];
  logic [BE_W-1:0]     w_strb [2];
  logic [W_GROUPS-1:0] w_select;
  logic                w_full;
  logic                w_pop;
  logic                w_valid_next;
  logic                w_full_next;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && write_ptr == 1'(entry)) begin
        w_data[entry] <= chain_data;
        w_strb[entry] <= chain_strb;
      end
    end
  end

  // The select is kept in one copy for each 64 bits of data and one for the
  // strobes. A single register would drive 576 mux inputs along the whole
  // row of W pins, and its buffer tree would not fit in the output budget.
  for (genvar group = 0; group < DATA_W / 64; group++) begin : g_wdata
    assign dst_wdata[64*group +: 64] = w_select[group] ? w_data[1][64*group +: 64]
                                                       : w_data[0][64*group +: 64];
  end

  assign dst_wstrb = w_select[W_GROUPS-1] ? w_strb[1] : w_strb[0];
  assign dst_wlast = 1'b1;

  assign w_pop = dst_wvalid && dst_wready;

  always_comb begin
    w_valid_next = dst_wvalid;
    w_full_next = w_full;
    if (push && !w_pop) begin
      w_valid_next = 1'b1;
      w_full_next = dst_wvalid;
    end
    if (w_pop && !push) begin
      w_valid_next = w_full;
      w_full_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dst_wvalid <= 1'b0;
      w_full <= 1'b0;
      w_select <= '0;
    end else begin
      dst_wvalid <= w_valid_next;
      w_full <= w_full_next;
      w_select <= w_select ^ {W_GROUPS{w_pop}};
    end
  end

  // chain_ready is a register, so it is set from the next occupancy. A push
  // and a handshake in one cycle keep a buffer at one entry, which holds the
  // port at one write a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_ready <= 1'b0;
    end else begin
      chain_ready <= !aw_full_next && !w_full_next;
    end
  end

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

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      push_has_room: assert (!(push && (aw_full || w_full)));
      select_copies_agree: assert (w_select == '0 || w_select == '1);
    end
  end

  // AXI4: a valid stays high with its payload until the handshake
  aw_held : assert property (
    @(posedge clk) disable iff (rst || !reset_applied)
    dst_awvalid && !dst_awready |=> dst_awvalid && $stable(dst_awaddr) && $stable(dst_awid)
  );

  w_held : assert property (
    @(posedge clk) disable iff (rst || !reset_applied)
    dst_wvalid && !dst_wready |=> dst_wvalid && $stable(dst_wdata) && $stable(dst_wstrb)
  );

endmodule
