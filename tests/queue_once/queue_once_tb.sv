// One lane with its inputs free, except for the rules of the blocks around it
module queue_once_tb
  import pme_pkg::*;
#(
  // one slot, no resets after the first and ports always ready
  parameter bit SINGLE_SLOT = 1'b0
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              hit_valid,
  input  logic [2:0]        hit_slot,
  input  logic [LINE_W-1:0] hit_line,
  input  logic [DATA_W-1:0] host_data,
  input  logic [BE_W-1:0]   host_be,
  input  logic              load_valid,
  input  logic [2:0]        load_slot,
  input  logic [PAGE_W-1:0] load_src_page,
  input  logic [PAGE_W-1:0] load_dst_page,
  input  logic              go_valid,
  input  logic [2:0]        go_slot,
  input  logic              free_valid,
  input  logic [2:0]        free_slot,
  input  logic              issue_tick,
  input  logic              ar_ready,
  input  logic              release_valid,
  input  logic [3:0]        release_lock,
  input  logic [DATA_W-1:0] r_data,
  input  logic [1:0]        r_resp,
  input  logic              w_ready,
  input  logic              b_valid,
  input  logic [1:0]        b_resp
);

  logic [1:0]        credit_return;
  logic              hole_request;
  logic [7:0]        slot_ready;
  logic [7:0]        slot_copied;
  logic [7:0]        slot_idle;
  logic [7:0]        slot_rd_err;
  logic [7:0]        slot_wr_err;
  logic              lane_busy;
  logic              ar_valid;
  logic [ADDR_W-1:0] ar_addr;
  logic [3:0]        ar_lock;
  logic              r_credit;
  logic              w_valid;
  logic [ADDR_W-1:0] w_addr;
  logic [DATA_W-1:0] w_data;
  logic [BE_W-1:0]   w_strb;

  logic              r_valid;
  logic [3:0]        r_lock;

  pme_lane lane (.*);

  // The beat reaches the lane a cycle after the R port releases its lock entry.
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= release_valid;
    end
    r_lock <= release_lock;
  end

  // The lane and the blocks around it leave reset together.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  formal_assume reset_first (.enable(!started), .holds(rst));

  // Host hits, only with a bank credit of this lane, as the tap admits them
  logic [8:0] bank_credits;

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_credits <= 9'(BANK_ENTRIES);
    end else begin
      bank_credits <= bank_credits + 9'(credit_return) - 9'(hit_valid);
    end
  end

  // Source reads. A beat answers a read whose address has been accepted and
  // not yet answered, and the read bus sends it only while the R buffer has
  // room.
  logic [LOCK_ENTRIES-1:0] reads_open;
  logic [2:0]              beats_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      reads_open <= '0;
      beats_held <= '0;
    end else begin
      if (release_valid) begin
        reads_open[release_lock] <= 1'b0;
      end
      if (ar_valid && ar_ready) begin
        reads_open[ar_lock] <= 1'b1;
      end
      beats_held <= beats_held + 3'(release_valid) - 3'(r_credit);
    end
  end

  // Destination writes: a response follows an accepted write.
  logic [5:0] writes_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_open <= '0;
    end else begin
      writes_open <= writes_open + 6'(w_valid && w_ready) - 6'(b_valid);
    end
  end

  // Slots. The scheduler loads a free slot, starts it once its state words
  // are cleared, and frees it only after all its lines have been copied.
  logic [SLOTS_PER_LANE-1:0] slots_loaded;
  logic [SLOTS_PER_LANE-1:0] slots_cleared;

  always_ff @(posedge clk) begin
    if (rst) begin
      slots_loaded <= '0;
      slots_cleared <= '0;
    end else begin
      slots_cleared <= slots_cleared | slot_ready;
      if (free_valid) begin
        slots_loaded[free_slot] <= 1'b0;
        slots_cleared[free_slot] <= 1'b0;
      end
      if (load_valid) begin
        slots_loaded[load_slot] <= 1'b1;
        slots_cleared[load_slot] <= 1'b0;
      end
    end
  end

  // rules of the blocks around the lane
  logic checked;

  assign checked = started && !rst;

  formal_assume hit_credit (.enable(checked), .holds(!hit_valid || bank_credits != '0));
  formal_assume hit_cleared_slot (.enable(checked),
                                  .holds(!hit_valid || slots_cleared[hit_slot] || !slots_loaded[hit_slot]));
  formal_assume beat_read_open (.enable(checked), .holds(!release_valid || reads_open[release_lock]));
  formal_assume beat_room (.enable(checked), .holds(!release_valid || beats_held < 3'(R_BUFFER)));
  formal_assume response_write_open (.enable(checked), .holds(!b_valid || writes_open != '0));
  formal_assume load_free_slot (.enable(checked), .holds(!load_valid || !slots_loaded[load_slot]));
  formal_assume go_cleared_slot (.enable(checked), .holds(!go_valid || slots_cleared[go_slot]));
  formal_assume free_copied_slot (.enable(checked),
                                  .holds(!free_valid || (slots_loaded[free_slot] && slot_copied[free_slot])));

  // A failing case only looks for a trace, and these rules only remove
  // behaviour, so a trace found under them is one of the full check.
  if (SINGLE_SLOT) begin : g_single_slot
    formal_assume one_slot (.enable(started),
                            .holds(!rst && !free_valid && ar_ready && w_ready && r_resp == '0 && !b_valid
                                   && (!load_valid || load_slot == '0) && (!go_valid || go_slot == '0)
                                   && (!hit_valid || hit_slot == '0)));
  end

endmodule
