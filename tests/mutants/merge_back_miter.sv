// Merge-back queue against its mutant, with the tag RAM's macro model
module merge_back_miter
  import pme_pkg::*;
#(
  parameter bit QUEUE_ONCE = 1'b1
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              tag_write,
  input  logic              tag_queue,
  input  logic [6:0]        tag_entry,
  input  logic [2:0]        tag_slot,
  input  logic [LINE_W-1:0] tag_line,
  input  logic              take,
  output logic              mismatch
);

  localparam int OUT_W = 1 + 7 + 3 + LINE_W + 1;

  // The lane allocates a bank entry only while it is free, and frees it only
  // after its merge-back candidate has been taken, so it never queues an entry
  // that is still queued here. We keep that rule by turning such a write into
  // a tag write that does not queue, unless QUEUE_ONCE is off.
  logic [BANK_ENTRIES-1:0] queued;
  logic                    queue;

  assign queue = tag_queue && !(QUEUE_ONCE && queued[tag_entry]);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic              cand_valid;
    logic [6:0]        cand_entry;
    logic [2:0]        cand_slot;
    logic [LINE_W-1:0] cand_line;
    logic              busy;
    logic [OUT_W-1:0]  out;

    assign out = {cand_valid, cand_entry, cand_slot, cand_line, busy};
  end

  pme_lane_merge_back original (
    .clk, .rst, .tag_write, .tag_entry, .tag_slot, .tag_line, .take,
    .tag_queue  (queue),
    .cand_valid (g_copy[0].cand_valid),
    .cand_entry (g_copy[0].cand_entry),
    .cand_slot  (g_copy[0].cand_slot),
    .cand_line  (g_copy[0].cand_line),
    .busy       (g_copy[0].busy)
  );

  pme_lane_merge_back_mutant mutant (
    .clk, .rst, .tag_write, .tag_entry, .tag_slot, .tag_line, .take,
    .tag_queue  (queue),
    .cand_valid (g_copy[1].cand_valid),
    .cand_entry (g_copy[1].cand_entry),
    .cand_slot  (g_copy[1].cand_slot),
    .cand_line  (g_copy[1].cand_line),
    .busy       (g_copy[1].busy)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
    end else begin
      if (take && g_copy[0].cand_valid) begin
        queued[g_copy[0].cand_entry] <= 1'b0;
      end
      if (tag_write && queue) begin
        queued[tag_entry] <= 1'b1;
      end
    end
  end

  assign mismatch = g_copy[0].out != g_copy[1].out;

endmodule
