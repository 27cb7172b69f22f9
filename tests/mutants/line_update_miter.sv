// Line-update stage against its mutant, with the state table's macro model
module line_update_miter
  import pme_pkg::*;
(
  input logic                      clk,
  input logic                      rst,
  input logic                      host_valid,
  input logic [2:0]                host_slot,
  input logic [LINE_W-1:0]         host_line,
  input logic                      walker_want,
  input logic [2:0]                walker_slot,
  input logic [LINE_W-1:0]         walker_line,
  input logic                      beat_valid,
  input logic                      beat_urgent,
  input logic [1:0]                beat_resp,
  input logic [2:0]                beat_slot,
  input logic [LINE_W-1:0]         beat_line,
  input logic                      merge_back_valid,
  input logic [6:0]                merge_back_entry,
  input logic [2:0]                merge_back_slot,
  input logic [LINE_W-1:0]         merge_back_line,
  input logic [2:0]                job_count,
  input logic [SLOTS_PER_LANE-1:0] slot_open,
  input logic                      pick_valid,
  input logic [6:0]                pick_entry,
  input logic                      init_valid,
  input logic [2:0]                init_slot,
  input logic [3:0]                init_word,
  output logic                     mismatch
);

  localparam int OUT_W = 5 + (3 + 7 + 3 + LINE_W) + (2 + 7) + (2 + 7 + 3 + LINE_W) + (2 + 7) + (3 + 4)
                       + (SLOTS_PER_LANE + 2);

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                      walker_grant;
    logic                      beat_take;
    logic                      merge_back_take;
    logic                      alloc;
    logic                      init_take;
    logic                      job_push;
    logic                      job_copy;
    logic                      job_has_entry;
    logic [6:0]                job_entry;
    logic [2:0]                job_slot;
    logic [LINE_W-1:0]         job_line;
    logic                      bank_write;
    logic                      bank_fresh;
    logic [6:0]                bank_entry;
    logic                      tag_write;
    logic                      tag_queue;
    logic [6:0]                tag_entry;
    logic [2:0]                tag_slot;
    logic [LINE_W-1:0]         tag_line;
    logic                      credit;
    logic                      stale_release;
    logic [6:0]                stale_entry;
    logic [2:0]                event_slot;
    logic                      event_rd_err;
    logic                      event_entry_taken;
    logic                      event_entry_stale;
    logic                      event_write;
    logic [SLOTS_PER_LANE-1:0] host_slots;
    logic                      hole_request;
    logic                      busy;
    logic [OUT_W-1:0]          out;

    assign out = {walker_grant, beat_take, merge_back_take, alloc, init_take,
                  job_push, job_copy, job_has_entry, job_entry, job_slot, job_line,
                  bank_write, bank_fresh, bank_entry,
                  tag_write, tag_queue, tag_entry, tag_slot, tag_line,
                  credit, stale_release, stale_entry,
                  event_slot, event_rd_err, event_entry_taken, event_entry_stale, event_write,
                  host_slots, hole_request, busy};
  end

  pme_lane_line_update original (
    .clk, .rst, .host_valid, .host_slot, .host_line, .walker_want, .walker_slot, .walker_line,
    .beat_valid, .beat_urgent, .beat_resp, .beat_slot, .beat_line, .merge_back_valid, .merge_back_entry,
    .merge_back_slot, .merge_back_line, .job_count, .slot_open, .pick_valid, .pick_entry,
    .init_valid, .init_slot, .init_word,
    .walker_grant      (g_copy[0].walker_grant),
    .beat_take         (g_copy[0].beat_take),
    .merge_back_take   (g_copy[0].merge_back_take),
    .alloc             (g_copy[0].alloc),
    .init_take         (g_copy[0].init_take),
    .job_push          (g_copy[0].job_push),
    .job_copy          (g_copy[0].job_copy),
    .job_has_entry     (g_copy[0].job_has_entry),
    .job_entry         (g_copy[0].job_entry),
    .job_slot          (g_copy[0].job_slot),
    .job_line          (g_copy[0].job_line),
    .bank_write        (g_copy[0].bank_write),
    .bank_fresh        (g_copy[0].bank_fresh),
    .bank_entry        (g_copy[0].bank_entry),
    .tag_write         (g_copy[0].tag_write),
    .tag_queue         (g_copy[0].tag_queue),
    .tag_entry         (g_copy[0].tag_entry),
    .tag_slot          (g_copy[0].tag_slot),
    .tag_line          (g_copy[0].tag_line),
    .credit            (g_copy[0].credit),
    .stale_release     (g_copy[0].stale_release),
    .stale_entry       (g_copy[0].stale_entry),
    .event_slot        (g_copy[0].event_slot),
    .event_rd_err      (g_copy[0].event_rd_err),
    .event_entry_taken (g_copy[0].event_entry_taken),
    .event_entry_stale (g_copy[0].event_entry_stale),
    .event_write       (g_copy[0].event_write),
    .host_slots        (g_copy[0].host_slots),
    .hole_request      (g_copy[0].hole_request),
    .busy              (g_copy[0].busy)
  );

  pme_lane_line_update_mutant mutant (
    .clk, .rst, .host_valid, .host_slot, .host_line, .walker_want, .walker_slot, .walker_line,
    .beat_valid, .beat_urgent, .beat_resp, .beat_slot, .beat_line, .merge_back_valid, .merge_back_entry,
    .merge_back_slot, .merge_back_line, .job_count, .slot_open, .pick_valid, .pick_entry,
    .init_valid, .init_slot, .init_word,
    .walker_grant      (g_copy[1].walker_grant),
    .beat_take         (g_copy[1].beat_take),
    .merge_back_take   (g_copy[1].merge_back_take),
    .alloc             (g_copy[1].alloc),
    .init_take         (g_copy[1].init_take),
    .job_push          (g_copy[1].job_push),
    .job_copy          (g_copy[1].job_copy),
    .job_has_entry     (g_copy[1].job_has_entry),
    .job_entry         (g_copy[1].job_entry),
    .job_slot          (g_copy[1].job_slot),
    .job_line          (g_copy[1].job_line),
    .bank_write        (g_copy[1].bank_write),
    .bank_fresh        (g_copy[1].bank_fresh),
    .bank_entry        (g_copy[1].bank_entry),
    .tag_write         (g_copy[1].tag_write),
    .tag_queue         (g_copy[1].tag_queue),
    .tag_entry         (g_copy[1].tag_entry),
    .tag_slot          (g_copy[1].tag_slot),
    .tag_line          (g_copy[1].tag_line),
    .credit            (g_copy[1].credit),
    .stale_release     (g_copy[1].stale_release),
    .stale_entry       (g_copy[1].stale_entry),
    .event_slot        (g_copy[1].event_slot),
    .event_rd_err      (g_copy[1].event_rd_err),
    .event_entry_taken (g_copy[1].event_entry_taken),
    .event_entry_stale (g_copy[1].event_entry_stale),
    .event_write       (g_copy[1].event_write),
    .host_slots        (g_copy[1].host_slots),
    .hole_request      (g_copy[1].hole_request),
    .busy              (g_copy[1].busy)
  );

  assign mismatch = g_copy[0].out != g_copy[1].out;

endmodule
