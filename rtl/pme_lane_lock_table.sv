// Lock entries of the lane's outstanding source reads. With every entry in
// use, an entry released in this cycle can be allocated again at once.
module pme_lane_lock_table
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  input  logic              alloc,
  input  logic [2:0]        alloc_slot,
  input  logic [LINE_W-1:0] alloc_line,
  output logic [3:0]        alloc_index,
  output logic              available,

  input  logic              release_valid,
  input  logic [3:0]        release_index,

  input  logic [3:0]        lookup_index,
  output logic [2:0]        lookup_slot,
  output logic [LINE_W-1:0] lookup_line,

  output logic              busy
);

  logic [LOCK_ENTRIES-1:0] used_q;
  logic [2:0]              slot_q [LOCK_ENTRIES];
  logic [LINE_W-1:0]       line_q [LOCK_ENTRIES];
  logic                    free_found;
  logic [3:0]              free_index;

  pme_lane_find_first #(
    .WIDTH (LOCK_ENTRIES)
  ) u_first_free (
    .bits  (~used_q),
    .found (free_found),
    .index (free_index)
  );

  assign alloc_index = free_found ? free_index : release_index;
  assign available = free_found || release_valid;

  always_ff @(posedge clk) begin
    for (int i = 0; i < LOCK_ENTRIES; i++) begin
      if (rst) begin
        used_q[i] <= 1'b0;
        slot_q[i] <= '0;
        line_q[i] <= '0;
      end else if (alloc && alloc_index == 4'(i)) begin
        used_q[i] <= 1'b1;
        slot_q[i] <= alloc_slot;
        line_q[i] <= alloc_line;
      end else if (release_valid && release_index == 4'(i)) begin
        used_q[i] <= 1'b0;
      end
    end
  end

  assign lookup_slot = slot_q[lookup_index];
  assign lookup_line = line_q[lookup_index];
  assign busy = |used_q;

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      lock_alloc_free: assert (!alloc || available);
      lock_release_used: assert (!release_valid || used_q[release_index]);
    end
  end

endmodule
