// Slot source pages and the page comparators of the host write tap.
// A page is stored when its slot is loaded and compared only once matching
// has been enabled, from the slot's start until its fence request is taken.
module pme_host_match
  import pme_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  // table updates from the scheduler
  input  logic                        page_write,
  input  logic [4:0]                  page_index,
  input  logic [PAGE_W-1:0]           page_value,
  input  logic                        match_set,
  input  logic                        match_clear,
  input  logic [4:0]                  match_index,

  // the stored pages, also read by the overlap check
  output logic [SLOTS_PER_LANE*LANES-1:0][PAGE_W-1:0] slot_page,

  // comparison of the write in the port register, one copy of its page per lane
  input  logic [LANES-1:0][PAGE_W-1:0] compare_page,
  output logic [SLOTS_PER_LANE*LANES-1:0] slot_hit
);

  localparam int SLOTS = SLOTS_PER_LANE * LANES;

  logic [SLOTS-1:0] enabled;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (page_write && page_index == 5'(slot)) begin
        slot_page[slot] <= page_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      enabled <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (match_set && match_index == 5'(slot)) begin
          enabled[slot] <= 1'b1;
        end
        if (match_clear && match_index == 5'(slot)) begin
          enabled[slot] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_hit[slot] = enabled[slot] && slot_page[slot] == compare_page[slot / SLOTS_PER_LANE];
    end
  end

endmodule
