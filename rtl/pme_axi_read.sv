// Source read front end at the west edge.
// Each lane's read request is caught in a holding register, and a round-robin
// arbiter moves one request a cycle into the AR port register. R beats enter
// a two-entry FIFO at the port and leave onto the read bus, which never
// stalls, once their lane has a free R buffer entry. src_rready is a register
// that stays high while the FIFO has room, so a lane without credit holds up
// only the beats queued behind its own.
module pme_axi_read
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                         clk,
  input  logic                         rst,

  // lane requests
  input  logic [LANES-1:0]             ar_valid,
  output logic [LANES-1:0]             ar_ready,
  // line addresses, bits [5:0] are zero
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LANES-1:0][ADDR_W-1:0] ar_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [LANES-1:0][3:0]        ar_lock,

  // head of the read bus
  output logic                         rbus_valid,
  output logic [1:0]                   rbus_lane,
  output logic [3:0]                   rbus_lock,
  output logic [1:0]                   rbus_resp,
  output logic [DATA_W-1:0]            rbus_data,
  input  logic [LANES-1:0]             rbus_credit,

  // AXI4 AR
  output logic                         src_arvalid,
  input  logic                         src_arready,
  output logic [ADDR_W-1:0]            src_araddr,
  output logic [5:0]                   src_arid,
  output logic [7:0]                   src_arlen,
  output logic [2:0]                   src_arsize,
  output logic [1:0]                   src_arburst,

  // AXI4 R
  input  logic                         src_rvalid,
  output logic                         src_rready,
  input  logic [DATA_W-1:0]            src_rdata,
  input  logic [5:0]                   src_rid,
  input  logic [1:0]                   src_rresp
);

  localparam int CREDIT_W = $clog2(R_BUFFER + 1);

  logic [LANES-1:0]             held;
  logic [LANES-1:0][LINE_ADDR_W-1:0] held_addr;
  logic [LANES-1:0][3:0]        held_lock;
  logic [LANES-1:0]             caught;
  logic [LANES-1:0]             granted;
  logic [LANES-1:0]             held_if_free;
  logic [LANES-1:0]             held_if_busy;
  logic [3:0]                   held_wide;
  logic [1:0]                   last_lane;
  logic                         grant_any;
  logic [1:0]                   grant_lane;
  logic                         port_free;
  logic [LINE_ADDR_W-1:0]       ar_line;

  // round robin, starting after the last grant
  assign held_wide = 4'(held);

  always_comb begin
    grant_any = 1'b0;
    grant_lane = last_lane;
    for (int step = 4; step > 0; step--) begin
      if (held_wide[last_lane + 2'(step)]) begin
        grant_any = 1'b1;
        grant_lane = last_lane + 2'(step);
      end
    end
  end

  // request holding registers
  // src_arready arrives late in the cycle, so we prepare the next state for
  // both outcomes and let port_free choose.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      caught[lane] = ar_valid[lane] && ar_ready[lane];
      granted[lane] = grant_any && grant_lane == 2'(lane);
    end
  end

  assign held_if_free = (held & ~granted) | caught;
  assign held_if_busy = held | caught;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      ar_ready <= '0;
    end else if (port_free) begin
      held <= held_if_free;
      ar_ready <= ~held_if_free;
    end else begin
      held <= held_if_busy;
      ar_ready <= ~held_if_busy;
    end
  end

  // ready is high only while the register is empty, so it doubles as the load enable
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ar_ready[lane]) begin
        held_addr[lane] <= ar_addr[lane][ADDR_W-1:6];
        held_lock[lane] <= ar_lock[lane];
      end
    end
  end

  // AR port register
  assign port_free = !src_arvalid || src_arready;

  always_ff @(posedge clk) begin
    if (rst) begin
      src_arvalid <= 1'b0;
      last_lane <= '0;
    end else if (port_free) begin
      src_arvalid <= grant_any;
      last_lane <= grant_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (port_free && grant_lane == 2'(lane)) begin
        ar_line <= held_addr[lane];
        src_arid <= {2'(lane), held_lock[lane]};
      end
    end
  end

  assign src_araddr = {ar_line, 6'b000000};
  assign src_arlen = 8'd0;
  assign src_arsize = 3'd6;
  assign src_arburst = 2'd1;

  // R port FIFO
  logic              head_valid;
  logic [1:0]        head_lane;
  logic [3:0]        head_lock;
  logic [1:0]        head_resp;
  logic [DATA_W-1:0] head_data;
  logic              second_valid;
  logic [1:0]        second_lane;
  logic [3:0]        second_lock;
  logic [1:0]        second_resp;
  logic [DATA_W-1:0] second_data;
  logic              taken;
  logic              leave;
  logic              head_open;
  logic              second_next;
  logic [3:0]        lane_has_credit;

  assign taken = src_rvalid && src_rready;
  assign leave = head_valid && lane_has_credit[head_lane];
  assign head_open = !head_valid || leave;
  assign second_next = !head_open && (second_valid || taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
      src_rready <= 1'b0;
    end else begin
      if (head_open) begin
        head_valid <= second_valid || taken;
      end
      second_valid <= second_next;
      src_rready <= !second_next;
    end
  end

  // src_rvalid arrives late, so the entries load on register state alone and
  // the valid bits decide what they hold
  always_ff @(posedge clk) begin
    if (head_open) begin
      if (second_valid) begin
        head_lane <= second_lane;
        head_lock <= second_lock;
        head_resp <= second_resp;
        head_data <= second_data;
      end else begin
        head_lane <= src_rid[5:4];
        head_lock <= src_rid[3:0];
        head_resp <= src_rresp;
        head_data <= src_rdata;
      end
    end
    if (!second_valid) begin
      second_lane <= src_rid[5:4];
      second_lock <= src_rid[3:0];
      second_resp <= src_rresp;
      second_data <= src_rdata;
    end
  end

  assign rbus_valid = leave;
  assign rbus_lane = head_lane;
  assign rbus_lock = head_lock;
  assign rbus_resp = head_resp;
  assign rbus_data = head_data;

  // R buffer credits, taken when a beat leaves for its lane
  logic [LANES-1:0][CREDIT_W-1:0] credit;

  always_comb begin
    lane_has_credit = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_has_credit[lane] = credit[lane] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        credit[lane] <= CREDIT_W'(R_BUFFER);
      end else if (leave && head_lane == 2'(lane)) begin
        credit[lane] <= credit[lane] + CREDIT_W'(rbus_credit[lane]) - 1'b1;
      end else begin
        credit[lane] <= credit[lane] + CREDIT_W'(rbus_credit[lane]);
      end
    end
  end

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      fifo_room: assert (!(taken && second_valid));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (reset_applied && !rst) begin
        credit_in_range: assert (!(rbus_credit[lane] && credit[lane] == CREDIT_W'(R_BUFFER)));
      end
    end
  end

endmodule
