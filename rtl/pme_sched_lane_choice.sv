// Lane and slot for the next load: the least loaded lane that has a free
// slot, with ties taken in turn, and its lowest free slot. Two register
// stages, which the scan of the head covers many times over.
module pme_sched_lane_choice
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [SLOTS_PER_LANE*LANES-1:0] slot_busy,
  input  logic                            advance,
  input  logic [1:0]                      advance_lane,
  output logic                            choice_valid,
  output logic [1:0]                      choice_lane,
  output logic [2:0]                      choice_slot,
  output logic                            stat_busy,
  output logic [7:0]                      stat_slots
);

  // per lane: busy slots and the first free one
  logic [LANES-1:0][3:0] lane_count;
  logic [LANES-1:0][2:0] lane_free_slot;
  logic [LANES-1:0]      lane_has_free;
  logic [LANES-1:0][3:0] count_next;
  logic [LANES-1:0][2:0] free_slot_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      count_next[lane] = '0;
      free_slot_next[lane] = '0;
      for (int slot = SLOTS_PER_LANE - 1; slot >= 0; slot--) begin
        count_next[lane] = count_next[lane] + 4'(slot_busy[lane*SLOTS_PER_LANE + slot]);
        if (!slot_busy[lane*SLOTS_PER_LANE + slot]) begin
          free_slot_next[lane] = 3'(slot);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count <= '0;
      lane_free_slot <= '0;
      lane_has_free <= '1;
    end else begin
      lane_count <= count_next;
      lane_free_slot <= free_slot_next;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_has_free[lane] <= !(&slot_busy[lane*SLOTS_PER_LANE +: SLOTS_PER_LANE]);
      end
    end
  end

  // Least loaded lane. Every pair of lanes is compared at once, and a tie
  // goes to the lane that comes first counting from the turn pointer.
  logic [1:0]       turn;
  logic [LANES-1:0] best;
  logic [1:0]       best_lane;
  logic [7:0]       total;

  function automatic int unsigned distance(int lane, logic [1:0] start);
    return (lane + LANES - int'(start)) % LANES;
  endfunction

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      best[lane] = lane_has_free[lane];
      for (int other = 0; other < LANES; other++) begin
        if (other != lane && lane_has_free[other]) begin
          if (lane_count[other] < lane_count[lane]) begin
            best[lane] = 1'b0;
          end
          if (lane_count[other] == lane_count[lane] && distance(other, turn) < distance(lane, turn)) begin
            best[lane] = 1'b0;
          end
        end
      end
    end
    best_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (best[lane]) begin
        best_lane = best_lane | 2'(lane);
      end
    end
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 8'(lane_count[lane]);
    end
  end

  // padded to four lanes, so that a lane number past the last reads slot 0
  logic [3:0][2:0] free_slot_wide;

  assign free_slot_wide = 12'(lane_free_slot);

  always_ff @(posedge clk) begin
    if (rst) begin
      turn <= '0;
      choice_valid <= 1'b0;
      choice_lane <= '0;
      choice_slot <= '0;
      stat_busy <= 1'b0;
      stat_slots <= '0;
    end else begin
      if (advance) begin
        turn <= 2'((int'(advance_lane) + 1) % LANES);
      end
      choice_valid <= |best;
      choice_lane <= best_lane;
      choice_slot <= free_slot_wide[best_lane];
      stat_busy <= total != '0;
      stat_slots <= total;
    end
  end

endmodule
