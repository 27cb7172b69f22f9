// Write chain stage in one lane's band.
// A two-entry FIFO takes a write either from the stage to the west or from its
// own lane and passes it east, tagged with the lane that issued it. Both
// readies are registers, and at most one of them is high in a cycle, so one
// write enters per cycle. When both sources wait, the lane wins once after
// every LANE_INDEX writes from the west, which gives the lanes roughly equal
// shares of a saturated chain.
module pme_write_chain_stage
  import pme_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic              clk,
  input  logic              rst,

  // this lane
  // addresses are line addresses, so bits [5:0] of the inputs are zero and unused
  // verilator lint_off UNUSEDSIGNAL
  input  logic              w_valid,
  output logic              w_ready,
  input  logic [ADDR_W-1:0] w_addr,
  input  logic [DATA_W-1:0] w_data,
  input  logic [BE_W-1:0]   w_strb,

  // from the west
  input  logic              in_valid,
  output logic              in_ready,
  input  logic [1:0]        in_lane,
  input  logic [ADDR_W-1:0] in_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [DATA_W-1:0] in_data,
  input  logic [BE_W-1:0]   in_strb,

  // to the east
  output logic              out_valid,
  input  logic              out_ready,
  output logic [1:0]        out_lane,
  output logic [ADDR_W-1:0] out_addr,
  output logic [DATA_W-1:0] out_data,
  output logic [BE_W-1:0]   out_strb
);

  logic [1:0]             entry_lane [2];
  logic [LINE_ADDR_W-1:0] entry_addr [2];
  logic [DATA_W-1:0]      entry_data [2];
  logic [BE_W-1:0]        entry_strb [2];
  logic [1:0]             filled;
  logic [1:0]             filled_next;
  logic                   write_ptr;
  logic                   read_ptr;
  logic                   push_lane;
  logic                   push_west;
  logic                   push;
  logic                   pop;

  assign push_lane = w_valid && w_ready;
  assign push_west = in_valid && in_ready;
  assign push = push_lane || push_west;
  assign pop = filled[0] && out_ready;

  // entries, written from whichever source was ready
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (push && write_ptr == 1'(entry)) begin
        if (w_ready) begin
          entry_lane[entry] <= 2'(LANE_INDEX);
          entry_addr[entry] <= w_addr[ADDR_W-1:6];
          entry_data[entry] <= w_data;
          entry_strb[entry] <= w_strb;
        end else begin
          entry_lane[entry] <= in_lane;
          entry_addr[entry] <= in_addr[ADDR_W-1:6];
          entry_data[entry] <= in_data;
          entry_strb[entry] <= in_strb;
        end
      end
    end
  end

  assign out_valid = filled[0];
  assign out_lane = entry_lane[read_ptr];
  assign out_addr = {entry_addr[read_ptr], 6'b000000};
  assign out_data = entry_data[read_ptr];
  assign out_strb = entry_strb[read_ptr];

  // occupancy, kept as a thermometer code
  always_comb begin
    filled_next = filled;
    if (push && !pop) begin
      filled_next = {filled[0], 1'b1};
    end
    if (pop && !push) begin
      filled_next = {1'b0, filled[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      filled <= filled_next;
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
    end
  end

  // share of a saturated chain
  logic lane_turn;

  if (LANE_INDEX > 0) begin : g_share
    localparam int STREAK_W = $clog2(LANE_INDEX + 1);

    logic [STREAK_W-1:0] west_streak;

    always_ff @(posedge clk) begin
      if (rst) begin
        west_streak <= '0;
      end else if (push_lane) begin
        west_streak <= '0;
      end else if (push_west && west_streak != STREAK_W'(LANE_INDEX)) begin
        west_streak <= west_streak + 1'b1;
      end
    end

    assign lane_turn = west_streak == STREAK_W'(LANE_INDEX);
  end else begin : g_first
    assign lane_turn = 1'b1;
  end

  // next ready. A source that is valid and not taken now will still be valid,
  // and with neither waiting a west stream keeps the ready while it runs.
  logic lane_waiting;
  logic west_waiting;
  logic choose_lane;

  assign lane_waiting = w_valid && !w_ready;
  assign west_waiting = in_valid && !in_ready;

  always_comb begin
    if (lane_waiting) begin
      choose_lane = !west_waiting || lane_turn;
    end else begin
      choose_lane = !west_waiting && !push_west;
    end
  end

  // A push never meets a full FIFO, so after a pop there is always room.
  logic room_if_held;
  logic room;

  assign room_if_held = !filled[1] && !(filled[0] && push);
  assign room = pop || room_if_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_ready <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      w_ready <= room && choose_lane;
      in_ready <= room && !choose_lane;
    end
  end

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      one_source: assert (!(w_ready && in_ready));
      push_has_room: assert (!(push && filled[1]));
    end
  end

endmodule
