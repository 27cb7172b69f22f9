// Line-update stage. Every change to a line's state field passes here in
// order: host hits, walker issues, copy merges and merge-backs. An operation
// reads the state table in M0 (H2 for a host hit), gets its word in M1 with
// the writes of the two decisions before it forwarded, and is decided in M2
// with the write of the decision just before it forwarded. The field write,
// the bank write and the tag write follow in W, the cycle after the decision.
// M0 serves host hits first, so they never wait, then walker issues, copy
// merges and merge-backs. A merge goes ahead of the walker only while the R
// buffer is full and host hits have already cost it a cycle. A request that
// has waited HOLE_WAIT cycles asks the tap to hold one host write off, which
// frees one M0 cycle in every lane HOLE_DELAY cycles later. A merge asks at
// once while the R buffer is full, since the lane's next beat then waits at
// the R port.
module pme_lane_line_update
  import pme_pkg::*;
(
  input  logic              clk,
  input  logic              rst,

  // requests
  input  logic              host_valid,
  input  logic [2:0]        host_slot,
  input  logic [LINE_W-1:0] host_line,
  input  logic              walker_want,
  input  logic [2:0]        walker_slot,
  input  logic [LINE_W-1:0] walker_line,
  output logic              walker_grant,
  input  logic              beat_valid,
  input  logic              beat_urgent,
  input  logic [1:0]        beat_resp,
  input  logic [2:0]        beat_slot,
  input  logic [LINE_W-1:0] beat_line,
  output logic              beat_take,
  input  logic              merge_back_valid,
  input  logic [6:0]        merge_back_entry,
  input  logic [2:0]        merge_back_slot,
  input  logic [LINE_W-1:0] merge_back_line,
  output logic              merge_back_take,
  input  logic [2:0]        job_count,

  // slots and bank entries
  input  logic [SLOTS_PER_LANE-1:0] slot_open,
  input  logic              pick_valid,
  input  logic [6:0]        pick_entry,
  output logic              alloc,
  input  logic              init_valid,
  input  logic [2:0]        init_slot,
  input  logic [3:0]        init_word,
  output logic              init_take,

  // jobs for the write side, pushed at the decision
  output logic              job_push,
  output logic              job_copy,
  output logic              job_has_entry,
  output logic [6:0]        job_entry,
  output logic [2:0]        job_slot,
  output logic [LINE_W-1:0] job_line,

  // W stage
  output logic              bank_write,
  output logic              bank_fresh,
  output logic [6:0]        bank_entry,
  output logic              tag_write,
  output logic              tag_queue,
  output logic [6:0]        tag_entry,
  output logic [2:0]        tag_slot,
  output logic [LINE_W-1:0] tag_line,
  output logic              credit,
  output logic              stale_release,
  output logic [6:0]        stale_entry,
  output logic [2:0]        event_slot,
  output logic              event_rd_err,
  output logic              event_entry_taken,
  output logic              event_entry_stale,
  output logic              event_write,

  output logic [SLOTS_PER_LANE-1:0] host_slots,
  output logic              hole_request,
  output logic              busy
);

  localparam int JOBS = 4;

  typedef enum logic [1:0] {
    OP_HOST,
    OP_WALK,
    OP_COPY,
    OP_MERGE_BACK
  } op_t;

  typedef enum logic [1:0] {
    READY,
    COPYING,
    DONE
  } line_state_t;

  typedef struct packed {
    logic [4:0]  spare;
    logic [6:0]  pointer;
    logic        combining;
    logic        locked;
    line_state_t state;
  } field_t;

  typedef struct packed {
    op_t               op;
    logic [2:0]        slot;
    logic [LINE_W-1:0] line;
    logic [6:0]        entry;
    logic [1:0]        resp;
  } request_t;

  // M0 arbitration
  logic     jobs_room;
  logic     m0_valid;
  request_t m0;
  logic     state_read;
  logic [2:0] m1_job;
  logic [2:0] m2_job;

  logic     m1_valid;
  request_t m1;
  logic     m2_valid;
  request_t m2;
  field_t   m2_field;
  logic     m2_after_previous;

  assign m1_job = 3'(m1_valid && (m1.op == OP_COPY || m1.op == OP_MERGE_BACK));
  assign m2_job = 3'(m2_valid && (m2.op == OP_COPY || m2.op == OP_MERGE_BACK));
  assign jobs_room = (job_count + m1_job + m2_job) < 3'(JOBS);

  // A merge goes ahead of the walker only while the R buffer is full and
  // the merge has lost a cycle to a host hit. Without host hits it waits one
  // cycle behind the walker, which then keeps its schedule. Merge-backs
  // stay behind the walker, because a line that the host keeps writing asks
  // for a merge-back after every drain.
  logic beat_first;
  logic beat_lost;

  assign beat_first = beat_valid && jobs_room && beat_urgent && beat_lost;
  assign beat_take = !host_valid && beat_valid && jobs_room && (beat_first || !walker_want);
  assign walker_grant = !host_valid && !beat_first && walker_want;
  assign merge_back_take = !host_valid && !beat_take && !walker_want && merge_back_valid && jobs_room;
  assign m0_valid = host_valid || walker_grant || beat_take || merge_back_take;

  always_comb begin
    m0 = '0;
    if (host_valid) begin
      m0.op = OP_HOST;
      m0.slot = host_slot;
      m0.line = host_line;
    end else if (beat_take) begin
      m0.op = OP_COPY;
      m0.slot = beat_slot;
      m0.line = beat_line;
      m0.resp = beat_resp;
    end else if (walker_want) begin
      m0.op = OP_WALK;
      m0.slot = walker_slot;
      m0.line = walker_line;
    end else begin
      m0.op = OP_MERGE_BACK;
      m0.slot = merge_back_slot;
      m0.line = merge_back_line;
      m0.entry = merge_back_entry;
    end
  end

  assign state_read = host_valid || beat_take || merge_back_take;

  // Starvation holes. A request counts the cycles that it loses to host
  // hits, keeps its count while another request of the lane goes first, and
  // clears it once served. Every request that has lost HOLE_WAIT cycles and
  // loses this one to a host hit needs a hole of its own, and the holes
  // asked for in the last HOLE_DELAY - 1 cycles are still on their way, so
  // we ask again only while the first count exceeds the second. A hole that
  // arrives after its request was served elsewhere costs the host one cycle.
  localparam int WAIT_W = $clog2(HOLE_WAIT);

  logic              walker_waits;
  logic              beat_waits;
  logic              merge_back_waits;
  logic [WAIT_W-1:0] walker_wait;
  logic [WAIT_W-1:0] beat_wait;
  logic [WAIT_W-1:0] merge_back_wait;
  logic [1:0]        overdue;
  logic [HOLE_DELAY-2:0] holes_sent;
  logic [2:0]        holes_on_way;
  logic              hole_needed;

  assign walker_waits = walker_want && !walker_grant;
  assign beat_waits = beat_valid && jobs_room && !beat_take;
  assign merge_back_waits = merge_back_valid && jobs_room && !merge_back_take;

  function automatic logic [WAIT_W-1:0] wait_next(input logic waits, input logic [WAIT_W-1:0] count);
    if (!waits) begin
      return '0;
    end
    if (!host_valid || count == WAIT_W'(HOLE_WAIT - 1)) begin
      return count;
    end
    return count + 1'b1;
  endfunction

  always_comb begin
    overdue = '0;
    if (host_valid) begin
      overdue = 2'(walker_waits && walker_wait == WAIT_W'(HOLE_WAIT - 1))
              + 2'(beat_waits && (beat_urgent || beat_wait == WAIT_W'(HOLE_WAIT - 1)))
              + 2'(merge_back_waits && merge_back_wait == WAIT_W'(HOLE_WAIT - 1));
    end
    holes_on_way = '0;
    for (int i = 0; i < HOLE_DELAY - 1; i++) begin
      holes_on_way = holes_on_way + 3'(holes_sent[i]);
    end
  end

  assign hole_needed = 3'(overdue) > holes_on_way;
  assign beat_lost = beat_wait != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      walker_wait <= '0;
      beat_wait <= '0;
      merge_back_wait <= '0;
      holes_sent <= '0;
      hole_request <= 1'b0;
    end else begin
      walker_wait <= wait_next(walker_waits, walker_wait);
      beat_wait <= wait_next(beat_waits, beat_wait);
      merge_back_wait <= wait_next(merge_back_waits, merge_back_wait);
      holes_sent <= {holes_sent[HOLE_DELAY-3:0], hole_needed};
      hole_request <= hole_needed;
    end
  end

  // state table
  logic [63:0] state_word;
  logic        w_field_write;
  logic        w_init;
  logic [2:0]  w_slot;
  logic [LINE_W-1:0] w_line;
  field_t      w_field;
  logic        w2_field_write;
  logic [2:0]  w2_slot;
  logic [LINE_W-1:0] w2_line;
  field_t      w2_field;
  logic [63:0] state_write_data;
  logic [63:0] state_write_mask;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      state_write_data[16*i +: 16] = w_init ? 16'b0 : w_field;
      state_write_mask[16*i +: 16] = {16{w_init || (w_line[1:0] == 2'(i))}};
    end
  end

  pme_regfile_128x64 u_state_table (
    .clk           (clk),
    .read_enable   (state_read),
    .read_address  ({m0.slot, m0.line[LINE_W-1:2]}),
    .read_data     (state_word),
    .write_enable  (w_field_write || w_init),
    .write_address ({w_slot, w_line[LINE_W-1:2]}),
    .write_data    (state_write_data),
    .write_mask    (state_write_mask)
  );

  // M1: field select and forwarding
  field_t m1_field;

  always_comb begin
    m1_field = state_word[16*m1.line[1:0] +: 16];
    if (w_field_write && w_slot == m1.slot && w_line == m1.line) begin
      m1_field = w_field;
    end else if (w2_field_write && w2_slot == m1.slot && w2_line == m1.line) begin
      m1_field = w2_field;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m1_valid <= 1'b0;
      m1 <= '0;
      m2_valid <= 1'b0;
      m2 <= '0;
      m2_field <= '0;
      m2_after_previous <= 1'b0;
    end else begin
      m1_valid <= m0_valid;
      m1 <= m0;
      m2_valid <= m1_valid;
      m2 <= m1;
      m2_field <= m1_field;
      m2_after_previous <= m2_valid && m2.slot == m1.slot && m2.line == m1.line;
    end
  end

  // M2: decision
  field_t field;
  field_t next_field;
  logic   field_write;
  logic   host_drop;
  logic   host_fresh;
  logic   claim;
  logic   stale;

  assign field = (m2_after_previous && w_field_write) ? w_field : m2_field;

  assign host_drop = !slot_open[m2.slot] || field.state == READY;
  assign host_fresh = !host_drop && !field.combining;
  assign claim = field.combining && field.pointer == m2.entry;
  assign stale = !claim;

  always_comb begin
    next_field = field;
    field_write = 1'b0;
    alloc = 1'b0;
    job_push = 1'b0;
    if (m2_valid) begin
      case (m2.op)
        OP_HOST: begin
          if (host_fresh) begin
            next_field.combining = 1'b1;
            next_field.pointer = pick_entry;
            field_write = 1'b1;
            alloc = 1'b1;
          end
        end
        OP_WALK: begin
          next_field = '0;
          next_field.state = COPYING;
          next_field.locked = 1'b1;
          field_write = 1'b1;
        end
        OP_COPY: begin
          next_field = '0;
          next_field.state = DONE;
          field_write = 1'b1;
          job_push = 1'b1;
        end
        default: begin
          if (claim) begin
            next_field.combining = 1'b0;
            field_write = 1'b1;
            job_push = 1'b1;
          end
        end
      endcase
    end
  end

  assign job_copy = (m2.op == OP_COPY);
  assign job_has_entry = job_copy ? field.combining : 1'b1;
  assign job_entry = job_copy ? field.pointer : m2.entry;
  assign job_slot = m2.slot;
  assign job_line = m2.line;

  // INIT clears take the write port when the decision leaves it free.
  assign init_take = init_valid && !field_write;

  // W stage
  logic w_host;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_field_write <= 1'b0;
      w_init <= 1'b0;
      w_slot <= '0;
      w_line <= '0;
      w_field <= '0;
      w2_field_write <= 1'b0;
      w2_slot <= '0;
      w2_line <= '0;
      w2_field <= '0;
      w_host <= 1'b0;
      bank_write <= 1'b0;
      bank_fresh <= 1'b0;
      bank_entry <= '0;
      tag_write <= 1'b0;
      tag_queue <= 1'b0;
      tag_entry <= '0;
      tag_slot <= '0;
      tag_line <= '0;
      credit <= 1'b0;
      stale_release <= 1'b0;
      stale_entry <= '0;
      event_slot <= '0;
      event_rd_err <= 1'b0;
      event_entry_taken <= 1'b0;
      event_entry_stale <= 1'b0;
      event_write <= 1'b0;
    end else begin
      w_field_write <= field_write;
      w_init <= init_take;
      w_slot <= field_write ? m2.slot : init_slot;
      w_line <= field_write ? m2.line : {init_word, 2'b0};
      w_field <= next_field;
      w2_field_write <= w_field_write;
      w2_slot <= w_slot;
      w2_line <= w_line;
      w2_field <= w_field;
      w_host <= m2_valid && m2.op == OP_HOST;

      bank_write <= m2_valid && m2.op == OP_HOST && !host_drop;
      bank_fresh <= host_fresh;
      bank_entry <= host_fresh ? pick_entry : field.pointer;
      tag_write <= alloc;
      tag_queue <= field.state == DONE;
      tag_entry <= pick_entry;
      tag_slot <= m2.slot;
      tag_line <= m2.line;

      credit <= m2_valid && ((m2.op == OP_HOST && !host_fresh) || (m2.op == OP_MERGE_BACK && stale));
      stale_release <= m2_valid && m2.op == OP_MERGE_BACK && stale;
      stale_entry <= m2.entry;

      event_slot <= m2.slot;
      event_rd_err <= m2_valid && m2.op == OP_COPY && m2.resp != 2'b00;
      event_entry_taken <= alloc;
      event_entry_stale <= m2_valid && m2.op == OP_MERGE_BACK && stale;
      event_write <= job_push;
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      host_slots[s] = (host_valid && host_slot == 3'(s))
                   || (m1_valid && m1.op == OP_HOST && m1.slot == 3'(s))
                   || (m2_valid && m2.op == OP_HOST && m2.slot == 3'(s))
                   || (w_host && event_slot == 3'(s));
    end
  end

  assign busy = m1_valid || m2_valid || w_host || w_field_write || w_init || hole_request || holes_sent != '0;

  // Checks from the first reset on. Only they read the flag, so synthesis
  // drops it.
  logic reset_applied = 1'b0;

  always_ff @(posedge clk) begin
    reset_applied <= reset_applied || rst;
  end

  // Stage numbers of the host path: the tap registers the hit in H1, we
  // register it in H2 (M0 here), decide it in H4 (M2) and write the bank in
  // H5 (W). A merge decided after it reads the bank in H6 at the earliest,
  // well within the nine-cycle visibility bound.
  // The tap admits a write only with a bank credit for every lane, so a
  // fresh entry is always there when a hit needs one.
  host_entry_available: assert property (@(posedge clk) disable iff (rst || !reset_applied)
    !alloc || pick_valid);
  host_in_h3: assert property (@(posedge clk) disable iff (rst || !reset_applied)
    host_valid |=> (m1_valid && m1.op == OP_HOST));
  host_decided_in_h4: assert property (@(posedge clk) disable iff (rst || !reset_applied)
    (m1_valid && m1.op == OP_HOST) |=> (m2_valid && m2.op == OP_HOST));
  host_bank_written_in_h5: assert property (@(posedge clk) disable iff (rst || !reset_applied)
    (m2_valid && m2.op == OP_HOST && !host_drop) |=> bank_write);

endmodule
