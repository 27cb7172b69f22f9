// Overlap check of the queue head against every slot that is not free.
// One set of four page comparators steps through the slots, one a cycle,
// behind a register stage on the slot's pages. A slot that is freed during a
// scan can only make the result too cautious, and the scheduler never loads a
// slot while a scan runs.
module pme_sched_overlap
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                                        clk,
  input  logic                                        rst,
  input  logic                                        start,
  input  logic [PAGE_W-1:0]                           head_src_page,
  input  logic [PAGE_W-1:0]                           head_dst_page,
  input  logic [SLOTS_PER_LANE*LANES-1:0][PAGE_W-1:0] slot_src_page,
  input  logic [SLOTS_PER_LANE*LANES-1:0][PAGE_W-1:0] slot_dst_page,
  input  logic [SLOTS_PER_LANE*LANES-1:0]             slot_busy,
  output logic                                        scanning,
  output logic                                        done,
  output logic                                        clear
);

  localparam int SLOTS = SLOTS_PER_LANE * LANES;

  // slot counter
  logic [4:0] index;
  logic       index_last;

  assign index_last = index == 5'(SLOTS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      scanning <= 1'b0;
      index <= '0;
    end else if (start) begin
      scanning <= 1'b1;
      index <= '0;
    end else if (scanning) begin
      scanning <= !index_last;
      index <= index + 5'd1;
    end
  end

  // Slots are read through copies padded with zeros to 32 entries, so that
  // an index past the last slot reads a free slot.
  logic [31:0]              busy_wide;
  logic [31:0][PAGE_W-1:0]  src_page_wide;
  logic [31:0][PAGE_W-1:0]  dst_page_wide;

  assign busy_wide = 32'(slot_busy);
  assign src_page_wide = (32 * PAGE_W)'(slot_src_page);
  assign dst_page_wide = (32 * PAGE_W)'(slot_dst_page);

  // selected slot
  logic              selected_valid;
  logic              selected_last;
  logic              selected_busy;
  logic [PAGE_W-1:0] selected_src;
  logic [PAGE_W-1:0] selected_dst;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= 1'b0;
      selected_last <= 1'b0;
      selected_busy <= 1'b0;
    end else begin
      selected_valid <= scanning && !start;
      selected_last <= index_last;
      selected_busy <= busy_wide[index];
    end
  end

  always_ff @(posedge clk) begin
    selected_src <= src_page_wide[index];
    selected_dst <= dst_page_wide[index];
  end

  // compare and collect
  logic overlap;
  logic found;

  assign overlap = selected_busy && (head_src_page == selected_src || head_src_page == selected_dst
                                     || head_dst_page == selected_src || head_dst_page == selected_dst);

  always_ff @(posedge clk) begin
    if (rst || start) begin
      found <= 1'b0;
      done <= 1'b0;
      clear <= 1'b0;
    end else begin
      if (selected_valid) begin
        found <= found || overlap;
      end
      done <= selected_valid && selected_last;
      clear <= !(found || overlap);
    end
  end

endmodule
