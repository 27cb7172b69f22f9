// Free combining-bank entries, with one entry picked ahead for the next
// allocation
module pme_lane_free_list
  import pme_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  output logic       pick_valid,
  output logic [6:0] pick_entry,
  input  logic       alloc,

  input  logic       release_a,
  input  logic [6:0] release_a_entry,
  input  logic       release_b,
  input  logic [6:0] release_b_entry,

  output logic       all_free
);

  logic [BANK_ENTRIES-1:0] free_q;
  logic [BANK_ENTRIES-1:0] others;
  logic                    next_found;
  logic [6:0]              next_entry;

  // We search the free entries other than the current pick, so the search
  // does not wait for this cycle's allocation.
  always_comb begin
    others = free_q;
    if (pick_valid) begin
      others[pick_entry] = 1'b0;
    end
  end

  pme_lane_find_first #(
    .WIDTH (BANK_ENTRIES)
  ) u_next (
    .bits  (others),
    .found (next_found),
    .index (next_entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= '1;
      pick_valid <= 1'b1;
      pick_entry <= '0;
    end else begin
      for (int e = 0; e < BANK_ENTRIES; e++) begin
        if (release_a && release_a_entry == 7'(e)) begin
          free_q[e] <= 1'b1;
        end else if (release_b && release_b_entry == 7'(e)) begin
          free_q[e] <= 1'b1;
        end else if (alloc && pick_entry == 7'(e)) begin
          free_q[e] <= 1'b0;
        end
      end
      if (alloc || !pick_valid) begin
        pick_valid <= next_found;
        pick_entry <= next_entry;
      end
    end
  end

  assign all_free = &free_q;

  // Checks from the first reset on. The flag starts at 0 in every simulator,
  // also from a random two-state start, so no check judges state that the
  // reset has not set yet. Only the checks read it, and synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      entry_allocated_once: assert (!alloc || (pick_valid && free_q[pick_entry]));
      entry_released_once_a: assert (!release_a || !free_q[release_a_entry]);
      entry_released_once_b: assert (!release_b || !free_q[release_b_entry]);
      entry_released_apart: assert (!(release_a && release_b && release_a_entry == release_b_entry));
    end
  end

endmodule
