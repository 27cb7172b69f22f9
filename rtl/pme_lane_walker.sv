// Line walker: picks the next unread line of a started slot, round robin,
// and issues its source read, one for each tick of the lane's five-cycle
// schedule. The line-update stage grants the pick and decides it two cycles
// later, when we take a lock entry and load the AR register. With every entry
// in use the decided read waits for the next entry to be released, which the
// lock table hands on in the cycle of its release. The R port releases an
// entry in the cycle in which its beat leaves for the lane, a cycle or two
// before the beat arrives.
module pme_lane_walker
  import pme_pkg::*;
#(
  parameter int BUS_DELAY = 1
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              load_valid,
  input  logic [2:0]        load_slot,
  input  logic [PAGE_W-1:0] load_src_page,
  input  logic              go_valid,
  input  logic [2:0]        go_slot,
  input  logic              free_valid,
  input  logic [2:0]        free_slot,
  input  logic              tick,

  // request to the line-update stage
  output logic              want,
  output logic [2:0]        want_slot,
  output logic [LINE_W-1:0] want_line,
  input  logic              grant,

  // lock entry of a beat leaving the R port, and of the beat arriving
  input  logic              release_valid,
  input  logic [3:0]        release_lock,
  input  logic              r_valid,
  input  logic [3:0]        r_lock,
  output logic [2:0]        r_slot,
  output logic [LINE_W-1:0] r_line,

  output logic              ar_valid,
  input  logic              ar_ready,
  output logic [ADDR_W-1:0] ar_addr,
  output logic [3:0]        ar_lock,

  output logic              busy
);

  logic [SLOTS_PER_LANE-1:0] active;
  logic [LINE_W:0]           position [SLOTS_PER_LANE];
  logic [PAGE_W-1:0]         src_page [SLOTS_PER_LANE];
  logic                      due;
  logic [2:0]                last_slot;
  logic [1:0]                granted;
  logic [2:0]                issue_slot [2];
  logic [LINE_W-1:0]         issue_line [2];
  logic                      decide;
  logic                      issue;
  logic                      waiting;
  logic                      lock_available;
  logic [3:0]                lock_index;
  logic                      lock_busy;

  // round-robin pick
  logic [SLOTS_PER_LANE-1:0] ready_slots;
  logic [SLOTS_PER_LANE-1:0] later_slots;
  logic                      later_found;
  logic [2:0]                later_slot;
  logic                      any_found;
  logic [2:0]                any_slot;
  logic                      pick_valid;
  logic [2:0]                pick_slot;

  always_comb begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      ready_slots[s] = active[s] && !position[s][LINE_W];
      later_slots[s] = ready_slots[s] && (3'(s) > last_slot);
    end
  end

  pme_lane_find_first #(
    .WIDTH (SLOTS_PER_LANE)
  ) u_later (
    .bits  (later_slots),
    .found (later_found),
    .index (later_slot)
  );

  pme_lane_find_first #(
    .WIDTH (SLOTS_PER_LANE)
  ) u_any (
    .bits  (ready_slots),
    .found (any_found),
    .index (any_slot)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      pick_slot <= '0;
    end else begin
      pick_valid <= any_found;
      pick_slot <= later_found ? later_slot : any_slot;
    end
  end

  assign want_slot = pick_slot;
  assign want_line = position[pick_slot][LINE_W-1:0];
  assign want = pick_valid && due && !waiting && (granted == '0) && (!ar_valid || ar_ready);

  // slot positions
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      if (rst) begin
        active[s] <= 1'b0;
        position[s] <= '0;
        src_page[s] <= '0;
      end else if (load_valid && load_slot == 3'(s)) begin
        active[s] <= 1'b0;
        position[s] <= '0;
        src_page[s] <= load_src_page;
      end else begin
        if (go_valid && go_slot == 3'(s)) begin
          active[s] <= 1'b1;
        end
        if (free_valid && free_slot == 3'(s)) begin
          active[s] <= 1'b0;
        end
        if (grant && want_slot == 3'(s)) begin
          position[s] <= position[s] + 1'b1;
        end
      end
    end
  end

  // schedule and the two cycles to the decision
  // A tick leaves one grant due until the next tick. A read granted late,
  // behind host writes or a full lock table, so keeps the next one on its
  // tick, and the lane loses a read only when a whole tick passes without a
  // grant. Grants are at least three cycles apart, one decision at a time.
  assign decide = granted[1] || waiting;
  assign issue = decide && lock_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      due <= 1'b1;
      last_slot <= '0;
      granted <= '0;
      waiting <= 1'b0;
      issue_slot[0] <= '0;
      issue_slot[1] <= '0;
      issue_line[0] <= '0;
      issue_line[1] <= '0;
    end else begin
      due <= tick || (due && !grant);
      if (grant) begin
        last_slot <= want_slot;
      end
      granted <= {granted[0], grant};
      waiting <= decide && !lock_available;
      issue_slot[0] <= want_slot;
      issue_line[0] <= want_line;
      if (!(decide && !lock_available)) begin
        issue_slot[1] <= issue_slot[0];
        issue_line[1] <= issue_line[0];
      end
    end
  end

  logic [2:0]        lookup_slot;
  logic [LINE_W-1:0] lookup_line;
  logic [2:0]        beat_slot [BUS_DELAY];
  logic [LINE_W-1:0] beat_line [BUS_DELAY];
  logic [3:0]        beat_lock [BUS_DELAY];
  logic [BUS_DELAY-1:0] beat_coming;

  pme_lane_lock_table u_lock_table (
    .clk           (clk),
    .rst           (rst),
    .alloc         (issue),
    .alloc_slot    (issue_slot[1]),
    .alloc_line    (issue_line[1]),
    .alloc_index   (lock_index),
    .available     (lock_available),
    .release_valid (release_valid),
    .release_index (release_lock),
    .lookup_index  (release_lock),
    .lookup_slot   (lookup_slot),
    .lookup_line   (lookup_line),
    .busy          (lock_busy)
  );

  // The entry is looked up as it is released, and its slot and line wait
  // for the beat, which arrives BUS_DELAY cycles later.

  always_ff @(posedge clk) begin
    beat_slot[0] <= lookup_slot;
    beat_line[0] <= lookup_line;
    beat_lock[0] <= release_lock;
    for (int stage = 1; stage < BUS_DELAY; stage++) begin
      beat_slot[stage] <= beat_slot[stage-1];
      beat_line[stage] <= beat_line[stage-1];
      beat_lock[stage] <= beat_lock[stage-1];
    end
  end

  // a released entry's beat is still on the read bus
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_coming <= '0;
    end else begin
      beat_coming <= BUS_DELAY'({beat_coming, release_valid});
    end
  end

  assign r_slot = beat_slot[BUS_DELAY-1];
  assign r_line = beat_line[BUS_DELAY-1];

  // AR register
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ar_addr <= '0;
      ar_lock <= '0;
    end else if (issue) begin
      ar_valid <= 1'b1;
      ar_addr <= {src_page[issue_slot[1]], issue_line[1], 6'b0};
      ar_lock <= lock_index;
    end else if (ar_ready) begin
      ar_valid <= 1'b0;
    end
  end

  assign busy = ar_valid || lock_busy || (beat_coming != '0) || waiting || (granted != '0);

  // Checks from the first reset on. Only they read the flag and the record
  // of ticks, so synthesis drops both.
  logic reset_applied = 1'b0;
  logic ticked;

  always_ff @(posedge clk) begin
    if (rst) begin
      ticked <= 1'b1;
    end else if (grant) begin
      ticked <= tick;
    end else if (tick) begin
      ticked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      ar_register_free: assert (!issue || !ar_valid || ar_ready);
      grant_per_tick: assert (!grant || ticked);
      one_decision: assert (!grant || (granted == '0 && !waiting));
      beat_as_released: assert (r_valid == beat_coming[BUS_DELAY-1] && (!r_valid || r_lock == beat_lock[BUS_DELAY-1]));
    end
  end

endmodule
