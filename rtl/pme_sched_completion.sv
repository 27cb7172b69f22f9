// Completion port. Slots with a fence request or a release to report are
// offered one at a time from the cpl register, taken in turn after the last
// slot offered. The slot on offer is left out of the choice, so the next
// record can be loaded in the cycle in which the current one is taken.
module pme_sched_completion
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic [SLOTS_PER_LANE*LANES-1:0]            fence_pending,
  input  logic [SLOTS_PER_LANE*LANES-1:0]            release_pending,
  input  logic [SLOTS_PER_LANE*LANES-1:0][TAG_W-1:0] slot_tag,
  input  logic [SLOTS_PER_LANE*LANES-1:0]            slot_rd_err,
  input  logic [SLOTS_PER_LANE*LANES-1:0]            slot_wr_err,

  // port
  output logic                                       cpl_valid,
  input  logic                                       cpl_ready,
  output logic [31:0]                                cpl_data,

  // the record taken in this cycle
  output logic                                       taken,
  output logic [4:0]                                 taken_slot,
  output logic                                       taken_release,

  // counters
  output logic [31:0]                                stat_pages,
  output logic [31:0]                                stat_errors
);

  localparam int SLOTS = SLOTS_PER_LANE * LANES;

  assign taken = cpl_valid && cpl_ready;
  assign taken_slot = cpl_data[23:19];
  assign taken_release = cpl_data[16];

  // The slot on offer and the slots after it are kept as masks, loaded with
  // the record, so the choice needs no decoder in its path.
  logic [SLOTS-1:0] offered;
  logic [SLOTS-1:0] after_last;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] later;

  assign candidate = (fence_pending | release_pending) & ~offered;
  assign later = candidate & after_last;

  // first candidate after the last slot offered, else the first of all
  logic       any_found;
  logic [4:0] first_any;
  logic       later_found;
  logic [4:0] first_later;
  logic [4:0] pick;

  always_comb begin
    any_found = |candidate;
    later_found = |later;
    first_any = '0;
    first_later = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (candidate[slot]) begin
        first_any = 5'(slot);
      end
      if (later[slot]) begin
        first_later = 5'(slot);
      end
    end
    pick = later_found ? first_later : first_any;
  end

  // record of the chosen slot
  // The slot vectors are read through copies padded with zeros to 32
  // entries, so that a pick past the last slot reads 0.
  logic [31:0]             release_wide;
  logic [31:0]             rd_err_wide;
  logic [31:0]             wr_err_wide;
  logic [31:0][TAG_W-1:0]  tag_wide;
  logic                    pick_release;
  logic [31:0]             record;

  assign release_wide = 32'(release_pending);
  assign rd_err_wide = 32'(slot_rd_err);
  assign wr_err_wide = 32'(slot_wr_err);
  assign tag_wide = (32 * TAG_W)'(slot_tag);

  assign pick_release = release_wide[pick];
  assign record = {8'd0, pick, pick_release && wr_err_wide[pick], pick_release && rd_err_wide[pick],
                   pick_release, tag_wide[pick]};

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
      cpl_data <= '0;
      offered <= '0;
      after_last <= '0;
    end else if (!cpl_valid || taken) begin
      cpl_valid <= any_found;
      offered <= '0;
      if (any_found) begin
        cpl_data <= record;
        for (int slot = 0; slot < SLOTS; slot++) begin
          offered[slot] <= pick == 5'(slot);
          after_last[slot] <= 5'(slot) > pick;
        end
      end
    end
  end

  // releases taken, and those with an error
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_pages <= '0;
      stat_errors <= '0;
    end else if (taken && taken_release) begin
      stat_pages <= stat_pages + 32'd1;
      if (cpl_data[17] || cpl_data[18]) begin
        stat_errors <= stat_errors + 32'd1;
      end
    end
  end

endmodule
