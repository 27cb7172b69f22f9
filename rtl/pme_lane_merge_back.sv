// Merge-back queue: bank entries taken on DONE lines wait here, and we look
// up each one's slot and line in the tag RAM before it goes to the
// line-update stage
module pme_lane_merge_back
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // tag write of a fresh entry
  input  logic              tag_write,
  input  logic              tag_queue,
  input  logic [6:0]        tag_entry,
  input  logic [2:0]        tag_slot,
  input  logic [LINE_W-1:0] tag_line,

  output logic              cand_valid,
  output logic [6:0]        cand_entry,
  output logic [2:0]        cand_slot,
  output logic [LINE_W-1:0] cand_line,
  input  logic              take,

  output logic              busy
);

  logic [BANK_ENTRIES-1:0] pending_q;
  logic                    first_found;
  logic [6:0]              first_entry;
  logic                    pick_valid;
  logic [6:0]              pick_entry;
  logic                    tag_read;
  logic                    read_valid;
  logic [6:0]              read_entry;
  // the tag holds the slot and line in its low bits
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]             tag_data;
  // verilator lint_on UNUSEDSIGNAL

  pme_lane_find_first #(
    .WIDTH (BANK_ENTRIES)
  ) u_first (
    .bits  (pending_q),
    .found (first_found),
    .index (first_entry)
  );

  // A lookup waits for a free tag port and an empty candidate register,
  // because the RAM output is taken exactly one cycle after the read. The
  // picked entry stays pending until its lookup, and no new pick is made
  // before then.
  assign tag_read = pick_valid && !tag_write && !read_valid && !cand_valid;

  // pending entries and pick
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
      pick_valid <= 1'b0;
      pick_entry <= '0;
    end else begin
      for (int e = 0; e < BANK_ENTRIES; e++) begin
        if (tag_write && tag_queue && tag_entry == 7'(e)) begin
          pending_q[e] <= 1'b1;
        end else if (tag_read && pick_entry == 7'(e)) begin
          pending_q[e] <= 1'b0;
        end
      end
      if (!pick_valid) begin
        pick_valid <= first_found;
        pick_entry <= first_entry;
      end else if (tag_read) begin
        pick_valid <= 1'b0;
      end
    end
  end

  pme_ram_128x64 u_tag_ram (
    .clk          (clk),
    .enable       (tag_write || tag_read),
    .write_enable (tag_write),
    .address      (tag_write ? tag_entry : pick_entry),
    .write_data   ({55'b0, tag_slot, tag_line}),
    .read_data    (tag_data)
  );

  // candidate
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_entry <= '0;
      cand_valid <= 1'b0;
      cand_entry <= '0;
      cand_slot <= '0;
      cand_line <= '0;
    end else begin
      read_valid <= tag_read;
      read_entry <= pick_entry;
      if (read_valid) begin
        cand_valid <= 1'b1;
        cand_entry <= read_entry;
        cand_slot <= tag_data[LINE_W +: 3];
        cand_line <= tag_data[LINE_W-1:0];
      end else if (take) begin
        cand_valid <= 1'b0;
      end
    end
  end

  assign busy = (pending_q != '0) || pick_valid || read_valid || cand_valid;

endmodule
