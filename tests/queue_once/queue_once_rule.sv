// Queue-once rule of the lane, bound into every pme_lane
module queue_once_rule
  import pme_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic       tag_write,
  input logic       tag_queue,
  input logic [6:0] tag_entry,
  input logic       merge_back_take,
  input logic [6:0] merge_back_entry
);

  // Entries from their queued tag write until their candidate is taken, as
  // the merge-back miter tracks them
  logic [BANK_ENTRIES-1:0] queued;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued <= '0;
    end else begin
      if (merge_back_take) begin
        queued[merge_back_entry] <= 1'b0;
      end
      if (tag_write && tag_queue) begin
        queued[tag_entry] <= 1'b1;
      end
    end
  end

  formal_assert queued_once (.enable(!rst), .holds(!(tag_write && tag_queue && queued[tag_entry])));

endmodule

bind pme_lane queue_once_rule u_queue_once_rule (.*);
