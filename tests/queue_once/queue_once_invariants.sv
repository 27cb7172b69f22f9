// Helper invariants of the queue-once rule, asserted beside it
module queue_once_invariants
  import pme_pkg::*;
(
  input logic                      checked,
  input logic [8:0]                bank_credits,
  input logic [LOCK_ENTRIES-1:0]   reads_open,
  input logic [2:0]                beats_held,
  input logic [5:0]                writes_open,
  input logic [SLOTS_PER_LANE-1:0] slots_loaded,
  input logic [SLOTS_PER_LANE-1:0] slots_cleared
);

  localparam logic [1:0] OP_HOST = 2'd0;
  localparam logic [1:0] OP_WALK = 2'd1;
  localparam logic [1:0] OP_COPY = 2'd2;
  localparam logic [1:0] OP_MERGE_BACK = 2'd3;
  localparam logic [1:0] COPYING = 2'd1;
  localparam logic [1:0] DONE = 2'd2;
  localparam int TOKENS = LOCK_ENTRIES + R_BUFFER + 2;

  // free list and merge-back queue
  logic [BANK_ENTRIES-1:0] free;
  logic [BANK_ENTRIES-1:0] queued;
  logic [BANK_ENTRIES-1:0] pending;

  assign free = queue_once_tb.lane.u_free_list.free_q;
  assign queued = queue_once_tb.lane.u_queue_once_rule.queued;
  assign pending = queue_once_tb.lane.u_merge_back.pending_q;

  logic       free_pick_valid;
  logic [6:0] free_pick;
  logic       queue_pick_valid;
  logic [6:0] queue_pick;
  logic       read_valid;
  logic [6:0] read_entry;
  logic       cand_valid;
  logic [6:0] cand_entry;

  assign free_pick_valid = queue_once_tb.lane.u_free_list.pick_valid;
  assign free_pick = queue_once_tb.lane.u_free_list.pick_entry;
  assign queue_pick_valid = queue_once_tb.lane.u_merge_back.pick_valid;
  assign queue_pick = queue_once_tb.lane.u_merge_back.pick_entry;
  assign read_valid = queue_once_tb.lane.u_merge_back.read_valid;
  assign read_entry = queue_once_tb.lane.u_merge_back.read_entry;
  assign cand_valid = queue_once_tb.lane.u_merge_back.cand_valid;
  assign cand_entry = queue_once_tb.lane.u_merge_back.cand_entry;

  // line-update pipeline. A request is op, slot, line, entry and response.
  logic        h2_valid;
  logic        m1_valid;
  logic [19:0] m1;
  logic        m2_valid;
  logic [19:0] m2;
  logic        w_field_write;
  logic        w_init;
  logic [2:0]  w_slot;
  logic [5:0]  w_line;
  logic [15:0] w_field;
  logic        w_credit;
  logic        stale_release;
  logic [6:0]  stale_entry;
  logic        tag_write;
  logic [6:0]  tag_entry;
  logic [1:0]  credit_return;

  assign h2_valid = queue_once_tb.lane.h2_valid;
  assign m1_valid = queue_once_tb.lane.u_line_update.m1_valid;
  assign m1 = queue_once_tb.lane.u_line_update.m1;
  assign m2_valid = queue_once_tb.lane.u_line_update.m2_valid;
  assign m2 = queue_once_tb.lane.u_line_update.m2;
  assign w_field_write = queue_once_tb.lane.u_line_update.w_field_write;
  assign w_init = queue_once_tb.lane.u_line_update.w_init;
  assign w_slot = queue_once_tb.lane.u_line_update.w_slot;
  assign w_line = queue_once_tb.lane.u_line_update.w_line;
  assign w_field = queue_once_tb.lane.u_line_update.w_field;
  assign w_credit = queue_once_tb.lane.u_line_update.credit;
  assign stale_release = queue_once_tb.lane.u_line_update.stale_release;
  assign stale_entry = queue_once_tb.lane.u_line_update.stale_entry;
  assign tag_write = queue_once_tb.lane.u_line_update.tag_write;
  assign tag_entry = queue_once_tb.lane.u_line_update.tag_entry;
  assign credit_return = queue_once_tb.lane.credit_return;

  logic m1_host, m1_walk, m1_copy, m1_merge;
  logic m2_host, m2_walk, m2_copy, m2_merge;

  assign m1_host = m1_valid && m1[19:18] == OP_HOST;
  assign m1_walk = m1_valid && m1[19:18] == OP_WALK;
  assign m1_copy = m1_valid && m1[19:18] == OP_COPY;
  assign m1_merge = m1_valid && m1[19:18] == OP_MERGE_BACK;
  assign m2_host = m2_valid && m2[19:18] == OP_HOST;
  assign m2_walk = m2_valid && m2[19:18] == OP_WALK;
  assign m2_copy = m2_valid && m2[19:18] == OP_COPY;
  assign m2_merge = m2_valid && m2[19:18] == OP_MERGE_BACK;

  // Line fields as the next operation will see them: the table word with the
  // W stage's field or INIT write laid over it. A field is pointer in bits
  // 10 to 4, combining in bit 3 and state in bits 1 and 0.
  function automatic logic [15:0] field_at(input logic [8:0] line);
    logic [63:0] word;
    logic [15:0] field;
    word = queue_once_tb.lane.u_line_update.u_state_table.u_macro.mem[line[8:2]];
    field = word[16*line[1:0] +: 16];
    if (w_field_write && {w_slot, w_line} == line) begin
      field = w_field;
    end else if (w_init && {w_slot, w_line[5:2]} == line[8:2]) begin
      field = '0;
    end
    return field;
  endfunction

  // free entries against the tap's credits
  logic [7:0] free_count;
  logic [9:0] credits_held;

  always_comb begin
    free_count = '0;
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      free_count = free_count + 8'(free[e]);
    end
    credits_held = 10'(bank_credits) + 10'(credit_return) + 10'(h2_valid) + 10'(m1_host) + 10'(m2_host)
                 + 10'(w_credit && !stale_release);
  end

  formal_assert free_credits (.enable(checked), .holds(10'(free_count) == credits_held && (!stale_release || w_credit)));
  formal_assert free_pick_free (.enable(checked), .holds(!free_pick_valid || free[free_pick]));
  formal_assert free_pick_late (.enable(checked), .holds(free_pick_valid || free_count <= 8'(credit_return)));

  // merge-back queue: a queued entry is pending, being read or the candidate
  logic queue_places_ok;

  always_comb begin
    queue_places_ok = !(read_valid && cand_valid) && !(read_valid && queue_pick_valid)
                   && (!queue_pick_valid || pending[queue_pick])
                   && (!read_valid || (!pending[read_entry] && queued[read_entry]))
                   && (!cand_valid || (!pending[cand_entry] && queued[cand_entry]));
    for (int e = 0; e < BANK_ENTRIES; e++) begin
      if (pending[e] && !queued[e]) begin
        queue_places_ok = 1'b0;
      end
      if (queued[e] && !pending[e] && !(read_valid && read_entry == 7'(e))
          && !(cand_valid && cand_entry == 7'(e))) begin
        queue_places_ok = 1'b0;
      end
    end
  end

  formal_assert queue_places (.enable(checked), .holds(queue_places_ok));

  // write-out jobs and responses
  logic [2:0] job_count;
  logic [1:0] job_read_ptr;
  logic [1:0] job_write_ptr;
  logic [5:0] b_count;
  logic [4:0] b_read_ptr;
  logic [4:0] b_write_ptr;
  logic       out_valid;
  logic       out_copy;
  logic [2:0] out_slot;
  logic       w_valid;

  assign job_count = queue_once_tb.lane.u_write_out.job_count;
  assign job_read_ptr = queue_once_tb.lane.u_write_out.job_read_ptr;
  assign job_write_ptr = queue_once_tb.lane.u_write_out.job_write_ptr;
  assign b_count = queue_once_tb.lane.u_write_out.b_count;
  assign b_read_ptr = queue_once_tb.lane.u_write_out.b_read_ptr;
  assign b_write_ptr = queue_once_tb.lane.u_write_out.b_write_ptr;
  assign out_valid = queue_once_tb.lane.u_write_out.out_valid;
  assign out_copy = queue_once_tb.lane.u_write_out.out_copy;
  assign out_slot = queue_once_tb.lane.u_write_out.out_slot;
  assign w_valid = queue_once_tb.lane.u_write_out.w_valid;

  logic [3:0] job_valid;
  logic       job_copy [4];
  logic       job_has_entry [4];
  logic [6:0] job_entry [4];
  logic [2:0] job_slot [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      logic [1:0] age;
      age = 2'(j) - job_read_ptr;
      job_valid[j] = 3'(age) < job_count;
      job_copy[j] = queue_once_tb.lane.u_write_out.copy_q[j];
      job_has_entry[j] = queue_once_tb.lane.u_write_out.has_entry_q[j];
      job_entry[j] = queue_once_tb.lane.u_write_out.entry_q[j];
      job_slot[j] = queue_once_tb.lane.u_write_out.slot_q[j];
    end
  end

  formal_assert job_pointers (.enable(checked),
                              .holds(job_count <= 3'd4 && job_write_ptr == job_read_ptr + 2'(job_count)
                                     && job_count + 3'(m1_copy || m1_merge) + 3'(m2_copy || m2_merge) <= 3'd4));
  formal_assert response_pointers (.enable(checked),
                                   .holds(b_count <= 6'd32 && b_write_ptr == b_read_ptr + 5'(b_count)
                                          && 7'(b_count) == 7'(writes_open) + 7'(w_valid)));

  // Owners of an allocated entry that lead to its release: the queue, a
  // merge-back operation, a stale release and a job. At most one holds an
  // entry, and none holds a free one.
  logic [BANK_ENTRIES-1:0] owned;
  logic                    owners_apart;

  always_comb begin
    owned = queued;
    owners_apart = 1'b1;
    if (m1_merge) begin
      owners_apart = owners_apart && !owned[m1[8:2]];
      owned[m1[8:2]] = 1'b1;
    end
    if (m2_merge) begin
      owners_apart = owners_apart && !owned[m2[8:2]];
      owned[m2[8:2]] = 1'b1;
    end
    if (stale_release) begin
      owners_apart = owners_apart && !owned[stale_entry];
      owned[stale_entry] = 1'b1;
    end
    for (int j = 0; j < 4; j++) begin
      if (job_valid[j] && job_has_entry[j]) begin
        owners_apart = owners_apart && !owned[job_entry[j]];
        owned[job_entry[j]] = 1'b1;
      end
    end
  end

  formal_assert owners_single (.enable(checked), .holds(owners_apart));
  formal_assert tag_write_fresh (.enable(checked),
                                 .holds(!tag_write || (!free[tag_entry] && !owned[tag_entry] && w_field_write
                                                       && w_field[3] && w_field[10:4] == tag_entry
                                                       && queue_once_tb.lane.u_line_update.tag_queue
                                                          == (w_field[1:0] == DONE))));
  formal_assert owners_not_free (.enable(checked), .holds((owned & free) == '0));

  // Reads in flight: lock entries, beats not yet decided, and copies in M1
  // and M2. Every one is on a COPYING line, and no two on the same line.
  logic [LOCK_ENTRIES-1:0] used;
  logic [2:0]              lock_slot [LOCK_ENTRIES];
  logic [5:0]              lock_line [LOCK_ENTRIES];
  logic                    ar_valid;
  logic [3:0]              ar_lock;

  assign used = queue_once_tb.lane.u_walker.u_lock_table.used_q;
  assign ar_valid = queue_once_tb.lane.u_walker.ar_valid;
  assign ar_lock = queue_once_tb.lane.u_walker.ar_lock;

  always_comb begin
    for (int k = 0; k < LOCK_ENTRIES; k++) begin
      lock_slot[k] = queue_once_tb.lane.u_walker.u_lock_table.slot_q[k];
      lock_line[k] = queue_once_tb.lane.u_walker.u_lock_table.line_q[k];
    end
  end

  logic [1:0] pend_ptr;
  logic [1:0] head_ptr;
  logic [1:0] buffer_write_ptr;
  logic [1:0] pending_beats;
  logic [1:0] held_beats;

  assign pend_ptr = queue_once_tb.lane.u_r_buffer.pend_ptr;
  assign head_ptr = queue_once_tb.lane.u_r_buffer.head_ptr;
  assign buffer_write_ptr = queue_once_tb.lane.u_r_buffer.write_ptr;
  assign pending_beats = queue_once_tb.lane.u_r_buffer.pending;
  assign held_beats = queue_once_tb.lane.u_r_buffer.held;

  function automatic logic [1:0] ring(input logic [1:0] ptr, input logic [1:0] steps);
    logic [2:0] sum;
    sum = 3'(ptr) + 3'(steps);
    return (sum >= 3'(R_BUFFER)) ? 2'(sum - 3'(R_BUFFER)) : 2'(sum);
  endfunction

  logic              token_valid [TOKENS];
  logic [8:0]        token_line [TOKENS];

  always_comb begin
    for (int k = 0; k < LOCK_ENTRIES; k++) begin
      token_valid[k] = used[k];
      token_line[k] = {lock_slot[k], lock_line[k]};
    end
    for (int i = 0; i < R_BUFFER; i++) begin
      token_valid[LOCK_ENTRIES + i] = 2'(i) < pending_beats;
      token_line[LOCK_ENTRIES + i] = {queue_once_tb.lane.u_r_buffer.slot_q[ring(pend_ptr, 2'(i))],
                                      queue_once_tb.lane.u_r_buffer.line_q[ring(pend_ptr, 2'(i))]};
    end
    token_valid[TOKENS - 2] = m1_copy;
    token_line[TOKENS - 2] = m1[17:9];
    token_valid[TOKENS - 1] = m2_copy;
    token_line[TOKENS - 1] = m2[17:9];
  end


  // beat buffer and read port
  logic [2:0] copies_taken;

  always_comb begin
    copies_taken = 3'(m1_copy) + 3'(m2_copy) + 3'(out_valid && out_copy);
    for (int j = 0; j < 4; j++) begin
      copies_taken = copies_taken + 3'(job_valid[j] && job_copy[j]);
    end
  end

  formal_assert beat_pointers (.enable(checked),
                               .holds(pending_beats <= held_beats && held_beats <= 2'(R_BUFFER)
                                      && pend_ptr < 2'(R_BUFFER) && head_ptr < 2'(R_BUFFER)
                                      && buffer_write_ptr == ring(pend_ptr, pending_beats)
                                      && pend_ptr == ring(head_ptr, held_beats - pending_beats)
                                      && beats_held == 3'(held_beats) + 3'(queue_once_tb.lane.r_credit)
                                      && 3'(held_beats - pending_beats) == copies_taken));

  logic locks_ok;

  always_comb begin
    locks_ok = !ar_valid || (used[ar_lock] && !reads_open[ar_lock]);
    for (int k = 0; k < LOCK_ENTRIES; k++) begin
      if (reads_open[k] && !used[k]) begin
        locks_ok = 1'b0;
      end
      if (used[k] && !reads_open[k] && !(ar_valid && ar_lock == 4'(k))) begin
        locks_ok = 1'b0;
      end
    end
  end

  formal_assert locks_match_reads (.enable(checked), .holds(locks_ok));

  // walker
  logic [1:0]        granted;
  logic [2:0]        gap;
  logic              walk_pick_valid;
  logic [2:0]        walk_pick_slot;
  logic [7:0]        active;
  logic [LINE_W:0]   position [SLOTS_PER_LANE];
  logic [2:0]        issue_slot [2];
  logic [5:0]        issue_line [2];

  assign granted = queue_once_tb.lane.u_walker.granted;
  assign gap = queue_once_tb.lane.u_walker.gap;
  assign walk_pick_valid = queue_once_tb.lane.u_walker.pick_valid;
  assign walk_pick_slot = queue_once_tb.lane.u_walker.pick_slot;
  assign active = queue_once_tb.lane.u_walker.active;

  always_comb begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      position[s] = queue_once_tb.lane.u_walker.position[s];
    end
    for (int i = 0; i < 2; i++) begin
      issue_slot[i] = queue_once_tb.lane.u_walker.issue_slot[i];
      issue_line[i] = queue_once_tb.lane.u_walker.issue_line[i];
    end
  end

  formal_assert walk_pipeline (.enable(checked),
                               .holds(granted != 2'b11 && (!granted[0] || gap == 3'd4) && (!granted[1] || gap == 3'd3)
                                      && (granted == '0 || (!ar_valid && used != '1))
                                      && m1_walk == granted[0] && m2_walk == granted[1]
                                      && (!m1_walk || m1[17:9] == {issue_slot[0], issue_line[0]})
                                      && (!m2_walk || m2[17:9] == {issue_slot[1], issue_line[1]})
                                      && (!walk_pick_valid || gap != '0
                                          || (active[walk_pick_slot] && !position[walk_pick_slot][LINE_W]))));

  // Slots. A slot is cleared once INIT has written all its words, and its
  // walked lines are those below the walker position. Its copies, the copy
  // writes in flight and the walks in flight add up to that position.
  logic [SLOTS_PER_LANE-1:0] loaded;
  logic [SLOTS_PER_LANE-1:0] clearing;
  logic [SLOTS_PER_LANE-1:0] cleared;
  logic [SLOTS_PER_LANE-1:0] slots_ok;
  logic [SLOTS_PER_LANE-1:0] counts_ok;
  logic [7:0]                slot_flight [SLOTS_PER_LANE];
  logic                      init_valid;
  logic [2:0]                init_slot;

  logic [SLOTS_PER_LANE-1:0] slot_copied;
  logic [SLOTS_PER_LANE-1:0] slot_ready;
  logic                      init_last;
  logic [2:0]                init_last_slot;
  logic                      load_valid_q;
  logic [2:0]                load_slot_q;

  assign slot_copied = queue_once_tb.lane.slot_copied;
  assign slot_ready = queue_once_tb.lane.slot_ready;
  assign init_last = queue_once_tb.lane.u_slot_table.init_last;
  assign init_last_slot = queue_once_tb.lane.u_slot_table.init_last_slot;
  assign load_valid_q = queue_once_tb.lane.load_valid_q;
  assign load_slot_q = queue_once_tb.lane.load_slot_q;
  assign loaded = queue_once_tb.lane.u_slot_table.loaded;
  assign clearing = queue_once_tb.lane.u_slot_table.clearing;
  assign init_valid = queue_once_tb.lane.u_slot_table.init_valid;
  assign init_slot = queue_once_tb.lane.u_slot_table.init_slot;

  function automatic logic walked(input logic [8:0] line);
    return cleared[line[8:6]] && 7'(line[5:0]) < position[line[8:6]];
  endfunction

  always_comb begin
    for (int s = 0; s < SLOTS_PER_LANE; s++) begin
      logic [7:0] flight;
      cleared[s] = loaded[s] && !clearing[s] && !(w_init && w_slot == 3'(s));
      flight = 8'(m1_walk && m1[17:15] == 3'(s)) + 8'(m2_walk && m2[17:15] == 3'(s))
             + 8'(out_valid && out_copy && out_slot == 3'(s));
      for (int t = 0; t < TOKENS; t++) begin
        flight = flight + 8'(token_valid[t] && token_line[t][8:6] == 3'(s));
      end
      for (int j = 0; j < 4; j++) begin
        flight = flight + 8'(job_valid[j] && job_copy[j] && job_slot[j] == 3'(s));
      end
      for (int i = 0; i < 32; i++) begin
        logic [4:0] age;
        age = 5'(i) - b_read_ptr;
        flight = flight + 8'(6'(age) < b_count && queue_once_tb.lane.u_write_out.b_copy_fifo[i]
                             && queue_once_tb.lane.u_write_out.b_fifo[i] == 3'(s));
      end
      slot_flight[s] = flight;
      counts_ok[s] = flight + 8'(queue_once_tb.lane.u_slot_table.copies[s]) == 8'(position[s])
                  && (loaded[s] || flight == '0);
      slots_ok[s] = (!(slot_copied[s] && slots_loaded[s]) || (loaded[s] && queue_once_tb.lane.u_slot_table.copies[s][LINE_W]))
                 && (!slot_ready[s] || (cleared[s] && !(init_valid && init_slot == 3'(s))))
                 && (!(init_last && init_last_slot == 3'(s))
                     || (loaded[s] && !clearing[s] && w_init && w_slot == 3'(s) && w_line[5:2] == 4'hf
                         && !(init_valid && init_slot == 3'(s))))
                 && (!(init_valid && init_slot == 3'(s)) || (loaded[s] && clearing[s]))
                 && (!clearing[s] || loaded[s])
                 && (!(w_init && w_slot == 3'(s))
                     || (loaded[s] && (clearing[s] || (init_last && init_last_slot == 3'(s)))))
                 && (!slots_loaded[s] || loaded[s] || (load_valid_q && load_slot_q == 3'(s)))
                 && (!(load_valid_q && load_slot_q == 3'(s)) || (slots_loaded[s] && !loaded[s] && !slot_copied[s]))
                 && position[s] <= 7'd64
                 && (!active[s] || slots_cleared[s])
                 && (!slots_cleared[s] || (cleared[s] && !(init_valid && init_slot == 3'(s))))
                 && (!loaded[s] || slots_loaded[s])
                 && (loaded[s] || !active[s])
                 && (!(loaded[s] && !cleared[s]) || (!active[s] && position[s] == '0));
    end
  end

  formal_assert slot_counts (.enable(checked), .holds(counts_ok == '1));
  formal_assert slot_states (.enable(checked), .holds(slots_ok == '1));

  // Reads in flight. Each is on a walked COPYING line, no two on the same
  // line or on a line in the walk stages, and the M1 and M2 views of such a
  // line are its field. If the line holds an entry, the entry is not free,
  // held by no release path and held by no other line with a read.
  logic [7:0]  lines_ok;
  logic [15:0] token_field [TOKENS];

  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      token_field[t] = field_at(token_line[t]);
    end
  end

  always_comb begin
    lines_ok = '1;
    lines_ok[0] = !(m1_walk && !walked(m1[17:9])) && !(m2_walk && !walked(m2[17:9]));
    for (int t = 0; t < TOKENS; t++) begin
      logic [15:0] field;
      field = token_field[t];
      if (token_valid[t]) begin
        if (!walked(token_line[t]) || field[1:0] != COPYING) begin
          lines_ok[1] = 1'b0;
        end
        if (field[3] && (free[field[10:4]] || owned[field[10:4]]
                         || (tag_write && tag_entry == field[10:4] && token_line[t] != {w_slot, w_line}))) begin
          lines_ok[2] = 1'b0;
        end
        if ((m1_walk && m1[17:9] == token_line[t]) || (m2_walk && m2[17:9] == token_line[t])) begin
          lines_ok[3] = 1'b0;
        end
        if (m1_valid && m1[17:9] == token_line[t] && queue_once_tb.lane.u_line_update.m1_field != field) begin
          lines_ok[4] = 1'b0;
        end
        if (m2_valid && m2[17:9] == token_line[t] && queue_once_tb.lane.u_line_update.field != field) begin
          lines_ok[5] = 1'b0;
        end
      end
      for (int u = t + 1; u < TOKENS; u++) begin
        if (token_valid[t] && token_valid[u]) begin
          if (token_line[t] == token_line[u]) begin
            lines_ok[6] = 1'b0;
          end
          if (field[3] && token_field[u][3] && field[10:4] == token_field[u][10:4]) begin
            lines_ok[7] = 1'b0;
          end
        end
      end
    end
  end

  formal_assert walks_on_walked_lines (.enable(checked), .holds(lines_ok[0]));
  formal_assert reads_on_copying_lines (.enable(checked), .holds(lines_ok[1]));
  formal_assert read_entries_held (.enable(checked), .holds(lines_ok[2]));
  formal_assert reads_apart_from_walks (.enable(checked), .holds(lines_ok[3]));
  formal_assert read_views_m1 (.enable(checked), .holds(lines_ok[4]));
  formal_assert read_views_m2 (.enable(checked), .holds(lines_ok[5]));
  formal_assert reads_apart (.enable(checked), .holds(lines_ok[6]));
  formal_assert read_entries_apart (.enable(checked), .holds(lines_ok[7]));

endmodule

bind queue_once_tb queue_once_invariants invariants (.*);
