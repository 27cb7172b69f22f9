// Copy lane. Eight page-move slots share one walker, a 16-entry lock table,
// the line-state table and a combining bank of 128 lines. Host hits, walker
// issues, read beats and merge-backs change line states in one in-order
// line-update stage, and the writes leave in decision order.
module pme_lane
  import pme_pkg::*;
#(
  // names the instance only
  // verilator lint_off UNUSEDPARAM
  parameter int LANE_INDEX = 0,
  // verilator lint_on UNUSEDPARAM
  // read bus registers between the R port and the lane
  parameter int BUS_DELAY = 1
) (
  input  logic                clk,
  input  logic                rst,

  // host write path from the tap
  input  logic                hit_valid,
  input  logic [2:0]          hit_slot,
  input  logic [LINE_W-1:0]   hit_line,
  input  logic [DATA_W-1:0]   host_data,
  input  logic [BE_W-1:0]     host_be,
  output logic [1:0]          credit_return,
  output logic                hole_request,

  // slot control from the scheduler
  input  logic                load_valid,
  input  logic [2:0]          load_slot,
  input  logic [PAGE_W-1:0]   load_src_page,
  input  logic [PAGE_W-1:0]   load_dst_page,
  output logic [7:0]          slot_ready,
  input  logic                go_valid,
  input  logic [2:0]          go_slot,
  input  logic                free_valid,
  input  logic [2:0]          free_slot,
  output logic [7:0]          slot_copied,
  output logic [7:0]          slot_idle,
  output logic [7:0]          slot_rd_err,
  output logic [7:0]          slot_wr_err,
  output logic                lane_busy,
  input  logic                issue_tick,

  // source reads
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [ADDR_W-1:0]   ar_addr,
  output logic [3:0]          ar_lock,
  input  logic                release_valid,
  input  logic [3:0]          release_lock,
  input  logic                r_valid,
  input  logic [3:0]          r_lock,
  input  logic [DATA_W-1:0]   r_data,
  input  logic [1:0]          r_resp,
  output logic                r_credit,

  // destination writes
  output logic                w_valid,
  input  logic                w_ready,
  output logic [ADDR_W-1:0]   w_addr,
  output logic [DATA_W-1:0]   w_data,
  output logic [BE_W-1:0]     w_strb,
  input  logic                b_valid,
  input  logic [1:0]          b_resp
);

  // Slot loads and the issue tick are registered on arrival. The scheduler
  // sits about 100 um away in the spine, and this costs the start latency
  // one cycle.
  logic              load_valid_q;
  logic [2:0]        load_slot_q;
  logic [PAGE_W-1:0] load_src_page_q;
  logic [PAGE_W-1:0] load_dst_page_q;

  logic              issue_tick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid_q <= 1'b0;
      issue_tick_q <= 1'b0;
    end else begin
      load_valid_q <= load_valid;
      issue_tick_q <= issue_tick;
    end
  end

  always_ff @(posedge clk) begin
    load_slot_q <= load_slot;
    load_src_page_q <= load_src_page;
    load_dst_page_q <= load_dst_page;
  end

  // H2 register
  logic              h2_valid;
  logic [2:0]        h2_slot;
  logic [LINE_W-1:0] h2_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      h2_valid <= 1'b0;
      h2_slot <= '0;
      h2_line <= '0;
    end else begin
      h2_valid <= hit_valid;
      h2_slot <= hit_slot;
      h2_line <= hit_line;
    end
  end

  // walker and lock table
  logic              walker_want;
  logic [2:0]        walker_slot;
  logic [LINE_W-1:0] walker_line;
  logic              walker_grant;
  logic [2:0]        r_slot;
  logic [LINE_W-1:0] r_line;
  logic              walker_busy;

  // R buffer
  logic              beat_valid;
  logic              beat_urgent;
  logic [2:0]        beat_slot;
  logic [LINE_W-1:0] beat_line;
  logic [1:0]        beat_resp;
  logic              beat_take;
  logic [DATA_W-1:0] beat_data;
  logic              beat_pop;
  logic              beat_busy;

  // merge-back
  logic              merge_back_valid;
  logic [6:0]        merge_back_entry;
  logic [2:0]        merge_back_slot;
  logic [LINE_W-1:0] merge_back_line;
  logic              merge_back_take;
  logic              merge_back_busy;

  // slots
  logic [SLOTS_PER_LANE-1:0] slot_open;
  logic [SLOTS_PER_LANE-1:0] host_slots;
  logic [SLOTS_PER_LANE-1:0] hit_slots;
  logic              init_valid;
  logic [2:0]        init_slot;
  logic [3:0]        init_word;
  logic              init_take;
  logic              any_loaded;

  // free list
  logic              pick_valid;
  logic [6:0]        pick_entry;
  logic              alloc;
  logic              all_free;

  // decisions
  logic              job_push;
  logic              job_copy;
  logic              job_has_entry;
  logic [6:0]        job_entry;
  logic [2:0]        job_slot;
  logic [LINE_W-1:0] job_line;
  logic [2:0]        job_count;
  logic              bank_write;
  logic              bank_fresh;
  logic [6:0]        bank_write_entry;
  logic              tag_write;
  logic              tag_queue;
  logic [6:0]        tag_entry;
  logic [2:0]        tag_slot;
  logic [LINE_W-1:0] tag_line;
  logic              decision_credit;
  logic              stale_release;
  logic [6:0]        stale_entry;
  logic [2:0]        event_slot;
  logic              event_rd_err;
  logic              event_entry_taken;
  logic              event_entry_stale;
  logic              event_write;
  logic              line_update_busy;

  // write side
  logic              bank_read;
  logic [6:0]        bank_read_entry;
  logic [2:0]        bank_read_slot;
  logic [DATA_W-1:0] bank_data;
  logic [BE_W-1:0]   bank_bytes;
  logic              b_done;
  logic [2:0]        b_slot;
  logic              b_copy;
  logic              b_error;
  logic              write_busy;

  pme_lane_walker #(
    .BUS_DELAY (BUS_DELAY)
  ) u_walker (
    .clk                (clk),
    .rst                (rst),
    .load_valid         (load_valid_q),
    .load_slot          (load_slot_q),
    .load_src_page      (load_src_page_q),
    .go_valid           (go_valid),
    .go_slot            (go_slot),
    .free_valid         (free_valid),
    .free_slot          (free_slot),
    .tick               (issue_tick_q),
    .want               (walker_want),
    .want_slot          (walker_slot),
    .want_line          (walker_line),
    .grant              (walker_grant),
    .release_valid      (release_valid),
    .release_lock       (release_lock),
    .r_valid            (r_valid),
    .r_lock             (r_lock),
    .r_slot             (r_slot),
    .r_line             (r_line),
    .ar_valid           (ar_valid),
    .ar_ready           (ar_ready),
    .ar_addr            (ar_addr),
    .ar_lock            (ar_lock),
    .busy               (walker_busy)
  );

  pme_lane_r_buffer u_r_buffer (
    .clk        (clk),
    .rst        (rst),
    .r_valid    (r_valid),
    .r_slot     (r_slot),
    .r_line     (r_line),
    .r_data     (r_data),
    .r_resp     (r_resp),
    .pend_valid (beat_valid),
    .pend_slot  (beat_slot),
    .pend_line  (beat_line),
    .pend_resp  (beat_resp),
    .take       (beat_take),
    .head_data  (beat_data),
    .pop        (beat_pop),
    .r_credit   (r_credit),
    .full       (beat_urgent),
    .busy       (beat_busy)
  );

  pme_lane_merge_back u_merge_back (
    .clk        (clk),
    .rst        (rst),
    .tag_write  (tag_write),
    .tag_queue  (tag_queue),
    .tag_entry  (tag_entry),
    .tag_slot   (tag_slot),
    .tag_line   (tag_line),
    .cand_valid (merge_back_valid),
    .cand_entry (merge_back_entry),
    .cand_slot  (merge_back_slot),
    .cand_line  (merge_back_line),
    .take       (merge_back_take),
    .busy       (merge_back_busy)
  );

  pme_lane_free_list u_free_list (
    .clk             (clk),
    .rst             (rst),
    .pick_valid      (pick_valid),
    .pick_entry      (pick_entry),
    .alloc           (alloc),
    .release_a       (bank_read),
    .release_a_entry (bank_read_entry),
    .release_b       (stale_release),
    .release_b_entry (stale_entry),
    .all_free        (all_free)
  );

  pme_lane_line_update u_line_update (
    .clk               (clk),
    .rst               (rst),
    .host_valid        (h2_valid),
    .host_slot         (h2_slot),
    .host_line         (h2_line),
    .walker_want       (walker_want),
    .walker_slot       (walker_slot),
    .walker_line       (walker_line),
    .walker_grant      (walker_grant),
    .beat_valid        (beat_valid),
    .beat_urgent       (beat_urgent),
    .beat_resp         (beat_resp),
    .beat_slot         (beat_slot),
    .beat_line         (beat_line),
    .beat_take         (beat_take),
    .merge_back_valid  (merge_back_valid),
    .merge_back_entry  (merge_back_entry),
    .merge_back_slot   (merge_back_slot),
    .merge_back_line   (merge_back_line),
    .merge_back_take   (merge_back_take),
    .job_count         (job_count),
    .slot_open         (slot_open),
    .pick_valid        (pick_valid),
    .pick_entry        (pick_entry),
    .alloc             (alloc),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .init_word         (init_word),
    .init_take         (init_take),
    .job_push          (job_push),
    .job_copy          (job_copy),
    .job_has_entry     (job_has_entry),
    .job_entry         (job_entry),
    .job_slot          (job_slot),
    .job_line          (job_line),
    .bank_write        (bank_write),
    .bank_fresh        (bank_fresh),
    .bank_entry        (bank_write_entry),
    .tag_write         (tag_write),
    .tag_queue         (tag_queue),
    .tag_entry         (tag_entry),
    .tag_slot          (tag_slot),
    .tag_line          (tag_line),
    .credit            (decision_credit),
    .stale_release     (stale_release),
    .stale_entry       (stale_entry),
    .event_slot        (event_slot),
    .event_rd_err      (event_rd_err),
    .event_entry_taken (event_entry_taken),
    .event_entry_stale (event_entry_stale),
    .event_write       (event_write),
    .host_slots        (host_slots),
    .hole_request      (hole_request),
    .busy              (line_update_busy)
  );

  pme_lane_bank u_bank (
    .clk         (clk),
    .rst         (rst),
    .write_valid (bank_write),
    .write_fresh (bank_fresh),
    .write_entry (bank_write_entry),
    .host_data   (host_data),
    .host_be     (host_be),
    .read_valid  (bank_read),
    .read_entry  (bank_read_entry),
    .read_data   (bank_data),
    .read_bytes  (bank_bytes)
  );

  pme_lane_write_out u_write_out (
    .clk           (clk),
    .rst           (rst),
    .load_valid    (load_valid_q),
    .load_slot     (load_slot_q),
    .load_dst_page (load_dst_page_q),
    .job_push      (job_push),
    .job_copy      (job_copy),
    .job_has_entry (job_has_entry),
    .job_entry     (job_entry),
    .job_slot      (job_slot),
    .job_line      (job_line),
    .job_count     (job_count),
    .bank_read     (bank_read),
    .bank_entry    (bank_read_entry),
    .bank_slot     (bank_read_slot),
    .bank_data     (bank_data),
    .bank_bytes    (bank_bytes),
    .beat_data     (beat_data),
    .beat_pop      (beat_pop),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_addr        (w_addr),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .b_valid       (b_valid),
    .b_resp        (b_resp),
    .b_done        (b_done),
    .b_slot        (b_slot),
    .b_copy        (b_copy),
    .b_error       (b_error),
    .busy          (write_busy)
  );

  // A hit in H1 already counts against its slot's idle output, which is a
  // register and so shows it from H2 on.
  always_comb begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      hit_slots[s] = host_slots[s] || (hit_valid && hit_slot == 3'(s));
    end
  end

  pme_lane_slot_table u_slot_table (
    .clk               (clk),
    .rst               (rst),
    .load_valid        (load_valid_q),
    .load_slot         (load_slot_q),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .init_valid        (init_valid),
    .init_slot         (init_slot),
    .init_word         (init_word),
    .init_take         (init_take),
    .slot_open         (slot_open),
    .event_slot        (event_slot),
    .event_rd_err      (event_rd_err),
    .event_entry_taken (event_entry_taken),
    .event_entry_stale (event_entry_stale),
    .event_write       (event_write),
    .release_valid     (bank_read),
    .release_slot      (bank_read_slot),
    .b_done            (b_done),
    .b_slot            (b_slot),
    .b_copy            (b_copy),
    .b_error           (b_error),
    .host_slots        (hit_slots),
    .slot_ready        (slot_ready),
    .slot_copied       (slot_copied),
    .slot_idle         (slot_idle),
    .slot_rd_err       (slot_rd_err),
    .slot_wr_err       (slot_wr_err),
    .any_loaded        (any_loaded)
  );

  // credits and busy
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
      lane_busy <= 1'b0;
    end else begin
      credit_return <= 2'(decision_credit) + 2'(bank_read);
      lane_busy <= any_loaded || hit_valid || h2_valid || line_update_busy || walker_busy
                || beat_busy || merge_back_busy || write_busy || !all_free;
    end
  end

  // r_credit is the copy write's pop, not a register, so it must stay low
  // whenever the scheduler may stop this lane's clock. Only the check reads
  // the flag, so synthesis drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
    if (reset_applied && !rst) begin
      credit_while_busy: assert (!r_credit || lane_busy);
    end
  end

endmodule
