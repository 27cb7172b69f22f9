// Source read front end at the west edge.
// Each lane's read request waits in a holding register until a round-robin
// arbiter moves it into a two-entry AR buffer, one request a cycle, and the
// buffer drives the port from its head entry. src_arready reaches only the
// buffer's select, occupancy and valid registers and the registered room flag
// that the arbiter reads. An R beat enters the head register at the port and
// leaves onto the read bus, which never stalls, once its lane has a free R
// buffer entry. A head beat whose lane has no credit moves aside into a park
// register, so the beats of other lanes pass it, and comes back to the head
// in a cycle with src_rready low once its lane has a credit again, trading
// places with a head beat that has none. A leaving beat's lock entry goes to
// its lane from a register, so that the lane can issue into it at once.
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

  // lock entry of the beat that leaves, to its lane
  output logic [LANES-1:0]             release_valid,
  output logic [3:0]                   release_lock,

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
  logic [LANES-1:0]             held_next;
  logic [1:0]                   last_lane;
  logic                         grant_any;
  logic [1:0]                   grant_lane;
  logic [LINE_ADDR_W-1:0]       grant_line;
  logic [3:0]                   grant_lock;
  logic                         room;
  logic                         push;

  // round robin after the last grant; returns {any, lane}
  function automatic logic [2:0] arbitrate(input logic [LANES-1:0] requests, input logic [1:0] last);
    logic [3:0] wide;
    logic       any;
    logic [1:0] lane;
    wide = 4'(requests);
    any = 1'b0;
    lane = last;
    for (int step = 4; step > 0; step--) begin
      if (wide[last + 2'(step)]) begin
        any = 1'b1;
        lane = last + 2'(step);
      end
    end
    return {any, lane};
  endfunction

  assign {grant_any, grant_lane} = arbitrate(held, last_lane);

  assign push = grant_any && room;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_lane <= '0;
    end else if (push) begin
      last_lane <= grant_lane;
    end
  end

  // request holding registers
  always_comb begin
    grant_line = '0;
    grant_lock = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      caught[lane] = ar_valid[lane] && ar_ready[lane];
      granted[lane] = push && grant_lane == 2'(lane);
      if (grant_lane == 2'(lane)) begin
        grant_line = held_addr[lane];
        grant_lock = held_lock[lane];
      end
    end
  end

  assign held_next = (held & ~granted) | caught;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // ready is high only while the register is empty or leaving, so it doubles as the load enable
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (ar_ready[lane]) begin
        held_addr[lane] <= ar_addr[lane][ADDR_W-1:6];
        held_lock[lane] <= ar_lock[lane];
      end
    end
  end

  // AR buffer
  // The entry that write_ptr names is empty whenever room is high.
  logic [LINE_ADDR_W-1:0] ar_line [2];
  logic [5:0]             ar_id [2];
  logic                   write_ptr;
  logic                   ar_select;
  logic                   ar_full;
  logic                   pop;
  logic                   valid_next;
  logic                   full_next;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && write_ptr == 1'(entry)) begin
        ar_line[entry] <= grant_line;
        ar_id[entry] <= {grant_lane, grant_lock};
      end
    end
  end

  assign src_araddr = {ar_line[ar_select], 6'b000000};
  assign src_arid = ar_id[ar_select];
  assign src_arlen = 8'd0;
  assign src_arsize = 3'd6;
  assign src_arburst = 2'd1;

  assign pop = src_arvalid && src_arready;

  always_comb begin
    valid_next = src_arvalid;
    full_next = ar_full;
    if (push && !pop) begin
      valid_next = 1'b1;
      full_next = src_arvalid;
    end
    if (pop && !push) begin
      valid_next = ar_full;
      full_next = 1'b0;
    end
  end

  // room is the arbiter's own copy of !ar_full, set from the next occupancy.
  // A push and a pop in one cycle keep the buffer at one entry, so the port
  // takes a read every cycle while src_arready is high.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 1'b0;
      ar_select <= 1'b0;
      src_arvalid <= 1'b0;
      ar_full <= 1'b0;
      room <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      ar_select <= ar_select ^ pop;
      src_arvalid <= valid_next;
      ar_full <= full_next;
      room <= !full_next;
    end
  end

  // Request ready. A held request that the arbiter takes in the next cycle
  // leaves room, so that the lane's next read is caught as it goes. Without
  // this a read right behind a late one of its lane lost a cycle more.
  logic [2:0]       arbiter_next;
  logic [LANES-1:0] leaving_next;

  assign arbiter_next = arbitrate(held_next, push ? grant_lane : last_lane);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      leaving_next[lane] = arbiter_next[2] && !full_next && arbiter_next[1:0] == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_ready <= '0;
    end else begin
      ar_ready <= ~held_next | leaving_next;
    end
  end

  // R port head and park registers
  logic              head_valid;
  logic [1:0]        head_lane;
  logic [3:0]        head_lock;
  logic [1:0]        head_resp;
  logic [DATA_W-1:0] head_data;
  logic              park_valid;
  logic [1:0]        park_lane;
  logic [3:0]        park_lock;
  logic [1:0]        park_resp;
  logic [DATA_W-1:0] park_data;
  logic              park_load;
  logic              taken;
  logic              leave;
  logic              head_blocked;
  logic [3:0]        lane_has_credit;

  assign taken = src_rvalid && src_rready;
  assign leave = head_valid && lane_has_credit[head_lane];
  assign head_blocked = head_valid && !lane_has_credit[head_lane];

  // The head loads in every cycle: the port's beat while src_rready is high,
  // else the park register's. src_rready is high only while the head's beat
  // leaves or can move into an empty park register. With src_rready low a
  // blocked head beat and the parked one trade places. src_rvalid arrives
  // late, so the valid bits, not the enables, decide what the registers hold.
  always_ff @(posedge clk) begin
    if (src_rready) begin
      head_lane <= src_rid[5:4];
      head_lock <= src_rid[3:0];
      head_resp <= src_rresp;
      head_data <= src_rdata;
    end else begin
      head_lane <= park_lane;
      head_lock <= park_lock;
      head_resp <= park_resp;
      head_data <= park_data;
    end
    if (park_load) begin
      park_lane <= head_lane;
      park_lock <= head_lock;
      park_resp <= head_resp;
      park_data <= head_data;
    end
  end

  // Next cycle's state, for the registered src_rready and park load. The
  // head takes a port beat next cycle if it will be empty, leave or park. A
  // parked beat whose lane will have a credit, two where the head holds a
  // beat of the same lane, is brought back with src_rready low.
  logic                         head_valid_next;
  logic [1:0]                   head_lane_next;
  logic                         park_valid_next;
  logic [1:0]                   park_lane_next;
  logic [3:0]                   one_credit_next;
  logic [3:0]                   two_credits_next;
  logic                         head_goes_next;
  logic                         park_back_next;
  logic                         src_rready_next;

  assign head_valid_next = src_rready ? taken : park_valid;
  assign head_lane_next = src_rready ? src_rid[5:4] : park_lane;
  assign park_valid_next = head_blocked || (src_rready && park_valid);
  assign park_lane_next = (src_rready && park_valid) ? park_lane : head_lane;
  assign head_goes_next = !head_valid_next || !park_valid_next || one_credit_next[head_lane_next];
  assign park_back_next = park_valid_next
                       && ((head_valid_next && head_lane_next == park_lane_next) ? two_credits_next[park_lane_next]
                                                                                 : one_credit_next[park_lane_next]);
  assign src_rready_next = head_goes_next && !park_back_next;

  // The lane's release register is set for the cycle in which its beat
  // leaves, from the same next state as the head, so that the lane frees the
  // lock entry one cycle before the beat reaches it.
  logic [LANES-1:0] release_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      release_next[lane] = head_valid_next && one_credit_next[head_lane_next] && head_lane_next == 2'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= '0;
    end else begin
      release_valid <= release_next;
    end
  end

  assign release_lock = head_lock;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      park_valid <= 1'b0;
      src_rready <= 1'b0;
      park_load <= 1'b1;
    end else begin
      head_valid <= head_valid_next;
      park_valid <= park_valid_next;
      src_rready <= src_rready_next;
      park_load <= !park_valid_next || (!src_rready_next && head_valid_next && !one_credit_next[head_lane_next]);
    end
  end

  assign rbus_valid = leave;
  assign rbus_lane = head_lane;
  assign rbus_lock = head_lock;
  assign rbus_resp = head_resp;
  assign rbus_data = head_data;

  // R buffer credits, taken when a beat leaves for its lane
  logic [LANES-1:0][CREDIT_W-1:0] credit;

  logic [LANES-1:0][CREDIT_W-1:0] credit_next;

  always_comb begin
    lane_has_credit = '0;
    one_credit_next = '0;
    two_credits_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_has_credit[lane] = credit[lane] != '0;
      credit_next[lane] = credit[lane] + CREDIT_W'(rbus_credit[lane]) - CREDIT_W'(leave && head_lane == 2'(lane));
      one_credit_next[lane] = credit_next[lane] != '0;
      two_credits_next[lane] = credit_next[lane] > CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst) begin
        credit[lane] <= CREDIT_W'(R_BUFFER);
      end else begin
        credit[lane] <= credit_next[lane];
      end
    end
  end

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      push_has_room: assert (!(push && ar_full));
      head_room: assert (!src_rready || !head_blocked || !park_valid);
      park_load_exact: assert (park_load == (!park_valid || (!src_rready && head_blocked)));
    end
  end

  // AXI4: a valid is raised without waiting for ready, and stays high with its
  // payload until the handshake
  ar_offered : assert property (
    @(posedge clk) disable iff (rst || !reset_applied)
    push |=> src_arvalid
  );

  ar_held : assert property (
    @(posedge clk) disable iff (rst || !reset_applied)
    src_arvalid && !src_arready |=> src_arvalid && $stable(src_araddr) && $stable(src_arid)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_credit_check
    always_ff @(posedge clk) begin
      if (reset_applied && !rst) begin
        credit_in_range: assert (!(rbus_credit[lane] && credit[lane] == CREDIT_W'(R_BUFFER)));
        release_exact: assert (release_valid[lane] == (leave && head_lane == 2'(lane)));
      end
    end
  end

endmodule
