// One lane behind the host write tap and the scheduler, with host writes
// after a fence request is taken, the release and the same slot loaded again
module release_race_scheduler_tb;
  import pme_pkg::*;

  localparam int LANES = 1;
  localparam int SLOTS = SLOTS_PER_LANE * LANES;
  localparam int ROUNDS = 4;
  localparam int WAIT_LIMIT = 3000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.476 clk = ~clk;

  // host port
  logic                host_wr_valid = 1'b0;
  logic                host_wr_ready;
  logic [ADDR_W-1:0]   host_wr_addr = '0;
  logic [DATA_W-1:0]   host_wr_data = '0;
  logic [BE_W-1:0]     host_wr_be = '0;

  // tap and scheduler
  logic                         page_write;
  logic [4:0]                   page_index;
  logic                         match_set;
  logic                         match_clear;
  logic [4:0]                   match_index;
  logic [SLOTS-1:0][PAGE_W-1:0] slot_src_page;
  logic [LANES-1:0]             hit_valid;
  logic [2:0]                   hit_slot;
  logic [LINE_W-1:0]            hit_line;
  logic [DATA_W-1:0]            host_data;
  logic [BE_W-1:0]              host_be;
  logic [LANES-1:0][1:0]        credit_return;
  logic [LANES-1:0]             hole_request;

  // queue head
  logic                head_valid = 1'b0;
  logic [PAGE_W-1:0]   head_src_page = '0;
  logic [PAGE_W-1:0]   head_dst_page = '0;
  logic [TAG_W-1:0]    head_tag = '0;
  logic                head_pop;

  // scheduler and lane
  logic [LANES-1:0]                     load_valid;
  logic [2:0]                           load_slot;
  logic [PAGE_W-1:0]                    load_src_page;
  logic [PAGE_W-1:0]                    load_dst_page;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_ready;
  logic [LANES-1:0]                     go_valid;
  logic [2:0]                           go_slot;
  logic [LANES-1:0]                     free_valid;
  logic [2:0]                           free_slot;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_copied;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_idle;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_rd_err;
  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_wr_err;
  logic [LANES-1:0]                     lane_busy;
  logic                                 shared_request;
  logic [LANES-1:0]                     lane_request;
  logic [LANES-1:0]                     issue_tick;
  logic                                 cpl_valid;
  logic                                 cpl_ready = 1'b0;
  logic [31:0]                          cpl_data;
  logic                                 stat_busy;
  logic [7:0]                           stat_slots;
  logic [31:0]                          stat_pages;
  logic [31:0]                          stat_errors;

  // source and destination ports of the lane
  logic                ar_valid;
  logic                ar_ready = 1'b1;
  logic [ADDR_W-1:0]   ar_addr;
  logic [3:0]          ar_lock;
  logic                release_valid = 1'b0;
  logic [3:0]          release_lock = '0;
  logic                r_valid = 1'b0;
  logic [3:0]          r_lock = '0;
  logic [DATA_W-1:0]   r_data = '0;
  logic [1:0]          r_resp = '0;
  logic                r_credit;
  logic                w_valid;
  logic                w_ready = 1'b1;
  logic [ADDR_W-1:0]   w_addr;
  logic [DATA_W-1:0]   w_data;
  logic [BE_W-1:0]     w_strb;
  logic                b_valid = 1'b0;
  logic [1:0]          b_resp = '0;

  pme_host_tap #(
    .LANES (LANES)
  ) u_tap (
    .clk_core      (clk),
    .clk_shared    (clk),
    .rst           (rst),
    .host_wr_valid (host_wr_valid),
    .host_wr_ready (host_wr_ready),
    .host_wr_addr  (host_wr_addr),
    .host_wr_data  (host_wr_data),
    .host_wr_be    (host_wr_be),
    .page_write    (page_write),
    .page_index    (page_index),
    .page_value    (load_src_page),
    .match_set     (match_set),
    .match_clear   (match_clear),
    .match_index   (match_index),
    .slot_page     (slot_src_page),
    .hit_valid     (hit_valid),
    .hit_slot      (hit_slot),
    .hit_line      (hit_line),
    .host_data     (host_data),
    .host_be       (host_be),
    .credit_return (credit_return),
    .hole_request  (hole_request)
  );

  pme_scheduler #(
    .LANES (LANES)
  ) u_scheduler (
    .clk            (clk),
    .rst            (rst),
    .cfg_enable     (1'b1),
    .head_valid     (head_valid),
    .head_src_page  (head_src_page),
    .head_dst_page  (head_dst_page),
    .head_tag       (head_tag),
    .head_pop       (head_pop),
    .queue_busy     (head_valid),
    .page_write     (page_write),
    .page_index     (page_index),
    .match_set      (match_set),
    .match_clear    (match_clear),
    .match_index    (match_index),
    .slot_src_page  (slot_src_page),
    .load_valid     (load_valid),
    .load_slot      (load_slot),
    .load_src_page  (load_src_page),
    .load_dst_page  (load_dst_page),
    .slot_ready     (slot_ready),
    .go_valid       (go_valid),
    .go_slot        (go_slot),
    .free_valid     (free_valid),
    .free_slot      (free_slot),
    .slot_copied    (slot_copied),
    .slot_idle      (slot_idle),
    .slot_rd_err    (slot_rd_err),
    .slot_wr_err    (slot_wr_err),
    .lane_busy      (lane_busy),
    .shared_request (shared_request),
    .lane_request   (lane_request),
    .issue_tick     (issue_tick),
    .cpl_valid      (cpl_valid),
    .cpl_ready      (cpl_ready),
    .cpl_data       (cpl_data),
    .stat_busy      (stat_busy),
    .stat_slots     (stat_slots),
    .stat_pages     (stat_pages),
    .stat_errors    (stat_errors)
  );

  pme_lane u_lane (
    .clk           (clk),
    .rst           (rst),
    .hit_valid     (hit_valid[0]),
    .hit_slot      (hit_slot),
    .hit_line      (hit_line),
    .host_data     (host_data),
    .host_be       (host_be),
    .credit_return (credit_return[0]),
    .hole_request  (hole_request[0]),
    .load_valid    (load_valid[0]),
    .load_slot     (load_slot),
    .load_src_page (load_src_page),
    .load_dst_page (load_dst_page),
    .slot_ready    (slot_ready[0]),
    .go_valid      (go_valid[0]),
    .go_slot       (go_slot),
    .free_valid    (free_valid[0]),
    .free_slot     (free_slot),
    .slot_copied   (slot_copied[0]),
    .slot_idle     (slot_idle[0]),
    .slot_rd_err   (slot_rd_err[0]),
    .slot_wr_err   (slot_wr_err[0]),
    .lane_busy     (lane_busy[0]),
    .issue_tick    (issue_tick[0]),
    .ar_valid      (ar_valid),
    .ar_ready      (ar_ready),
    .ar_addr       (ar_addr),
    .ar_lock       (ar_lock),
    .release_valid (release_valid),
    .release_lock  (release_lock),
    .r_valid       (r_valid),
    .r_lock        (r_lock),
    .r_data        (r_data),
    .r_resp        (r_resp),
    .r_credit      (r_credit),
    .w_valid       (w_valid),
    .w_ready       (w_ready),
    .w_addr        (w_addr),
    .w_data        (w_data),
    .w_strb        (w_strb),
    .b_valid       (b_valid),
    .b_resp        (b_resp)
  );

  int cycle = 0;
  int errors = 0;
  int init_hazards = 0;
  int set_collisions = 0;
  logic [63:0] unwalked [SLOTS_PER_LANE] = '{default: '0};
  logic        wrapped [SLOTS_PER_LANE] = '{default: 1'b0};

  function automatic void fail(string text, bit shown = 1'b0);
    errors++;
    if (errors <= 40 || shown) begin
      $display("ERROR: cycle %0d, %s", cycle, text);
    end
  endfunction

  function automatic logic [DATA_W-1:0] initial_line(logic [LINE_ADDR_W-1:0] line_address);
    logic [DATA_W-1:0] value;
    for (int i = 0; i < 8; i++) begin
      value[64*i +: 64] = {8'(i), 16'h5eed, 40'(line_address)};
    end
    return value;
  endfunction

  function automatic logic [DATA_W-1:0] merge_bytes(logic [DATA_W-1:0] base, logic [DATA_W-1:0] data,
                                                    logic [BE_W-1:0] bytes);
    for (int i = 0; i < BE_W; i++) begin
      if (bytes[i]) begin
        base[8*i +: 8] = data[8*i +: 8];
      end
    end
    return base;
  endfunction

  // memories, with host writes applied in the cycle the tap accepts them
  logic [DATA_W-1:0] source_memory [logic [LINE_ADDR_W-1:0]];
  logic [DATA_W-1:0] destination_memory [logic [LINE_ADDR_W-1:0]];

  function automatic logic [DATA_W-1:0] source_line(logic [LINE_ADDR_W-1:0] line_address);
    if (source_memory.exists(line_address)) begin
      return source_memory[line_address];
    end
    return initial_line(line_address);
  endfunction

  // descriptors, indexed by tag
  logic [PAGE_W-1:0] source_of [int];
  logic [PAGE_W-1:0] destination_of [int];
  int                slot_of [int];
  int                load_cycle [int];
  int                fence_offered [int];
  int                fence_taken [int];
  int                release_offered [int];
  int                release_taken [int];
  logic [DATA_W-1:0] at_fence [int][64];
  logic [63:0]       read_issued [int];
  logic [63:0]       copied [int];
  logic [BE_W-1:0]   host_bytes [int][64];

  function automatic int owner_of_source(logic [PAGE_W-1:0] page);
    foreach (source_of[tag]) begin
      if (source_of[tag] == page && !release_taken.exists(tag)) begin
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic int owner_of_destination(logic [PAGE_W-1:0] page);
    foreach (destination_of[tag]) begin
      if (destination_of[tag] == page) begin
        return tag;
      end
    end
    return -1;
  endfunction

  // Source reads are answered in order after six cycles, within the R
  // buffer's credits, and every write three cycles after it is taken. The
  // read takes the line before this cycle's host write.
  logic [DATA_W-1:0] read_data [$];
  int                read_locks [$];
  int                read_times [$];
  int                write_times [$];
  int                credits = R_BUFFER;
  int                host_accepts = 0;
  int                last_accept = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (ar_valid && ar_ready) begin
        int tag;
        read_data.push_back(source_line(ar_addr[ADDR_W-1:6]));
        read_locks.push_back(int'(ar_lock));
        read_times.push_back(cycle);
        tag = owner_of_source(ar_addr[ADDR_W-1:12]);
        if (tag < 0) begin
          fail($sformatf("read of line %011h, no page in flight", ar_addr));
        end else begin
          read_issued[tag][ar_addr[11:6]] = 1'b1;
        end
      end
      if (host_wr_valid && host_wr_ready) begin
        int tag;
        logic [LINE_ADDR_W-1:0] line_address;
        line_address = host_wr_addr[ADDR_W-1:6];
        source_memory[line_address] = merge_bytes(source_line(line_address), host_wr_data, host_wr_be);
        host_accepts++;
        last_accept = cycle;
        tag = owner_of_source(host_wr_addr[ADDR_W-1:12]);
        if (tag >= 0 && !fence_taken.exists(tag)) begin
          host_bytes[tag][host_wr_addr[11:6]] |= host_wr_be;
        end
      end
      if (w_valid && w_ready) begin
        check_write(w_addr, w_data, w_strb);
        write_times.push_back(cycle);
      end
      if (cpl_valid) begin
        completion(cpl_data, cpl_ready);
      end
      if (load_valid[0]) begin
        int tag;
        tag = owner_of_destination(load_dst_page);
        if (tag < 0 || source_of[tag] != load_src_page) begin
          fail($sformatf("slot %0d loaded with pages %09h and %09h, no descriptor", load_slot, load_src_page,
                         load_dst_page));
        end else begin
          slot_of[tag] = int'(load_slot);
          wrapped[load_slot] = 1'b0;
          load_cycle[tag] = cycle;
        end
      end
      check_lane();
    end
  end

  // The beat reaches the lane a cycle after the R port releases its lock entry.
  always @(posedge clk) begin
    r_valid <= release_valid;
    r_lock <= release_lock;
  end

  always @(negedge clk) begin
    if (!rst) begin
      if (r_credit) begin
        credits++;
      end
      release_valid = 1'b0;
      if (read_locks.size() > 0 && credits > 0 && cycle - read_times[0] >= 6) begin
        release_valid = 1'b1;
        release_lock = 4'(read_locks.pop_front());
        r_data = read_data.pop_front();
        void'(read_times.pop_front());
        credits--;
      end
      b_valid = 1'b0;
      if (write_times.size() > 0 && cycle - write_times[0] >= 3) begin
        b_valid = 1'b1;
        void'(write_times.pop_front());
      end
    end
  end

  // A page's first write to a line is its copy write, after the line's read.
  // A later write is a merge-back and may carry only bytes that host writes
  // set on that line of the page's own source before its fence request was
  // taken.
  function automatic void check_write(logic [ADDR_W-1:0] address, logic [DATA_W-1:0] data,
                                      logic [BE_W-1:0] strobes);
    int tag;
    int line;
    logic [LINE_ADDR_W-1:0] line_address;
    line_address = address[ADDR_W-1:6];
    line = int'(address[11:6]);
    tag = owner_of_destination(address[ADDR_W-1:12]);
    destination_memory[line_address] = merge_bytes(destination_memory.exists(line_address) ?
                                                   destination_memory[line_address] : '0, data, strobes);
    if (tag < 0) begin
      fail($sformatf("write to line %011h, no page in flight", address));
      return;
    end
    if (release_taken.exists(tag)) begin
      fail($sformatf("write to line %0d of tag %0d's destination after its release", line, tag));
      return;
    end
    if (!copied[tag][line]) begin
      copied[tag][line] = 1'b1;
      if (!read_issued[tag][line] || strobes != '1) begin
        fail($sformatf("write to line %0d of tag %0d's destination (WSTRB %016h) before its copy", line, tag,
                       strobes));
      end
    end else if ((strobes & ~host_bytes[tag][line]) != '0) begin
      fail($sformatf("merge-back to line %0d of tag %0d's destination with WSTRB %016h, host wrote %016h there",
                     line, tag, strobes, host_bytes[tag][line]));
    end
  endfunction

  // The destination must hold the source as it stood when the fence request
  // was taken, with the writes accepted in that cycle and none later.
  function automatic void check_page(int tag);
    int bad;
    bad = 0;
    for (int line = 0; line < 64; line++) begin
      logic [LINE_ADDR_W-1:0] line_address;
      logic [DATA_W-1:0] seen;
      line_address = {destination_of[tag], 6'(line)};
      seen = destination_memory.exists(line_address) ? destination_memory[line_address] : 'x;
      if (seen !== at_fence[tag][line]) begin
        bad++;
        if (bad <= 4) begin
          fail($sformatf("line %0d of tag %0d's destination differs from its source at the fence take%s", line,
                         tag, seen === source_line({source_of[tag], 6'(line)}) ? " (holds a later host write)" : ""));
        end
      end
    end
    if (bad == 0) begin
      $display("tag %0d: destination equals the source at its fence take", tag);
    end
  endfunction

  function automatic void completion(logic [31:0] record, logic taken);
    int tag;
    tag = int'(record[15:0]);
    if (!source_of.exists(tag)) begin
      fail($sformatf("completion %08h names no descriptor", record));
      return;
    end
    if (!record[16]) begin
      if (!fence_offered.exists(tag)) begin
        fence_offered[tag] = cycle;
      end
      if (taken) begin
        fence_taken[tag] = cycle;
        for (int line = 0; line < 64; line++) begin
          at_fence[tag][line] = source_line({source_of[tag], 6'(line)});
        end
      end
    end else begin
      if (!release_offered.exists(tag)) begin
        release_offered[tag] = cycle;
      end
      if (taken) begin
        release_taken[tag] = cycle;
        check_page(tag);
      end
    end
  endfunction

  // Hierarchical checks. The scheduler frees a slot only while the lane holds
  // nothing of it, and while INIT clears a slot's state words no operation of
  // that slot is in the line-update stages.

  function automatic string stage_holding(int slot);
    if (u_lane.u_line_update.m0_valid && int'(u_lane.u_line_update.m0.slot) == slot) begin
      return $sformatf("M0 (operation %0d, line %0d)", u_lane.u_line_update.m0.op, u_lane.u_line_update.m0.line);
    end
    if (u_lane.u_line_update.m1_valid && int'(u_lane.u_line_update.m1.slot) == slot) begin
      return $sformatf("M1 (operation %0d, line %0d)", u_lane.u_line_update.m1.op, u_lane.u_line_update.m1.line);
    end
    if (u_lane.u_line_update.m2_valid && int'(u_lane.u_line_update.m2.slot) == slot) begin
      return $sformatf("M2 (operation %0d, line %0d)", u_lane.u_line_update.m2.op, u_lane.u_line_update.m2.line);
    end
    if (u_lane.u_line_update.w_field_write && int'(u_lane.u_line_update.w_slot) == slot) begin
      return $sformatf("W (field write, line %0d)", u_lane.u_line_update.w_line);
    end
    return "";
  endfunction

  function automatic void check_lane();
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      logic clearing;
      string stage;
      if (u_lane.u_slot_table.entries[slot] > 8'(BANK_ENTRIES) && !wrapped[slot]) begin
        fail($sformatf("slot %0d counts %0d bank entries", slot, u_lane.u_slot_table.entries[slot]));
        wrapped[slot] = 1'b1;
      end
      if (free_valid[0] && int'(free_slot) == slot &&
          (!slot_idle[0][slot] || u_lane.u_slot_table.entries[slot] != 0 || u_lane.u_slot_table.writes[slot] != 0)) begin
        fail($sformatf("slot %0d freed with slot_idle %b, %0d entries and %0d writes in the lane", slot,
                       slot_idle[0][slot], u_lane.u_slot_table.entries[slot], u_lane.u_slot_table.writes[slot]));
      end
      clearing = u_lane.u_slot_table.clearing[slot] ||
                 (u_lane.u_line_update.w_init && int'(u_lane.u_line_update.w_slot) == slot);
      stage = clearing ? stage_holding(slot) : "";
      if (stage != "") begin
        init_hazards++;
        fail($sformatf("slot %0d has an operation in %s while INIT clears its words", slot, stage));
      end
    end

    // a new load's lines stay READY, and not combining, until the walker takes them
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      if (slot_ready[0][slot]) begin
        unwalked[slot] = '1;
      end
      for (int line = 0; line < 64; line++) begin
        logic [63:0] word;
        logic [15:0] field;
        if (!unwalked[slot][line]) begin
          continue;
        end
        word = u_lane.u_line_update.u_state_table.u_macro.mem[{3'(slot), 4'(line >> 2)}];
        field = word[16 * (line & 3) +: 16];
        if (field[3:0] != 4'd0) begin
          fail($sformatf("line %0d of slot %0d holds field %04h before its walk", line, slot, field));
          unwalked[slot][line] = 1'b0;
        end
      end
    end
    if (u_lane.u_line_update.m2_valid && u_lane.u_line_update.m2.op == 2'd1) begin
      unwalked[u_lane.u_line_update.m2.slot][u_lane.u_line_update.m2.line] = 1'b0;
    end

    // counts of a new load start at zero
    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
      if (slot_ready[0][slot] &&
          (u_lane.u_slot_table.entries[slot] != 0 || u_lane.u_slot_table.writes[slot] != 0)) begin
        fail($sformatf("slot %0d ready with %0d entries and %0d writes", slot, u_lane.u_slot_table.entries[slot],
                       u_lane.u_slot_table.writes[slot]));
      end
    end
  endfunction

  // sequence

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic push(int tag);
    source_of[tag] = 34'h100 + PAGE_W'(tag);
    destination_of[tag] = 34'h200 + PAGE_W'(tag);
    read_issued[tag] = '0;
    copied[tag] = '0;
    for (int line = 0; line < 64; line++) begin
      host_bytes[tag][line] = '0;
    end
    head_valid = 1'b1;
    head_src_page = source_of[tag];
    head_dst_page = destination_of[tag];
    head_tag = TAG_W'(tag);
  endtask

  // the queue head stays until the scheduler pops it
  always @(negedge clk) begin
    if (head_pop) begin
      head_valid = 1'b0;
    end
  end

  function automatic logic [DATA_W-1:0] host_line(int tag, int line, int index);
    logic [DATA_W-1:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = {8'(tag), 8'(index), 8'(line), 8'(i)};
    end
    return value;
  endfunction

  // one host write, held until the tap takes it
  task automatic host_write(int tag, int line, int index);
    int accepts_before;
    accepts_before = host_accepts;
    host_wr_valid = 1'b1;
    host_wr_addr = {source_of[tag], 6'(line), 6'd0};
    host_wr_data = host_line(tag, line, index);
    host_wr_be = 64'h00ff_00ff_00ff_00ff << (index % 8);
    do step(); while (host_accepts == accepts_before);
    host_wr_valid = 1'b0;
  endtask

  task automatic wait_for(string what, ref int events [int], input int tag);
    int start;
    start = cycle;
    while (!events.exists(tag) && cycle - start < WAIT_LIMIT) step();
    if (!events.exists(tag)) begin
      fail($sformatf("no %s of tag %0d in %0d cycles", what, tag, WAIT_LIMIT), 1'b1);
      finish();
    end
  endtask

  task automatic finish();
    $display("INIT hazards seen: %0d", init_hazards);
    if (errors == 0) begin
      $display("RACE PASS");
    end else begin
      $display("RACE FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // Cycles from the new load to the write port's release, one for each round
  int port_hold [ROUNDS] = '{1, 8, 20, 40};

  initial begin
    step(5);
    rst = 1'b0;
    step(5);
    push(0);

    for (int round = 0; round < ROUNDS; round++) begin
      int tag;
      int take;
      tag = round;
      wait_for("load", load_cycle, tag);
      if (round > 0 && slot_of[tag] != slot_of[tag - 1]) begin
        fail($sformatf("tag %0d loaded into slot %0d, not slot %0d", tag, slot_of[tag], slot_of[tag - 1]));
      end
      wait_for("fence request", fence_offered, tag);

      // a write while the fence request is offered, merged
      host_write(tag, 5, 0);
      step(30);

      // the take, with a write accepted in the same cycle
      cpl_ready = 1'b1;
      host_wr_valid = 1'b1;
      host_wr_addr = {source_of[tag], 6'd10, 6'd0};
      host_wr_data = host_line(tag, 10, 1);
      host_wr_be = '1;
      step();
      cpl_ready = 1'b0;
      host_wr_valid = 1'b0;
      take = fence_taken.exists(tag) ? fence_taken[tag] : -1;
      if (take < 0 || last_accept != take) begin
        fail($sformatf("tag %0d: fence request taken in cycle %0d, host write accepted in cycle %0d", tag, take,
                       last_accept));
      end

      // writes right after the take
      for (int i = 0; i < 3; i++) begin
        host_write(tag, 20 + i, 2 + i);
      end
      if (last_accept - take != 3) begin
        fail($sformatf("tag %0d: writes after the take ended %0d cycles after it, 3 intended", tag,
                       last_accept - take));
      end

      // writes past the release's idle sample, with the write port held off
      wait_for("release", release_offered, tag);
      w_ready = 1'b0;
      for (int line = 0; line < 8; line++) begin
        host_write(tag, line, 8 + line);
        step(2);
      end
      step(40);

      // the release taken, and the next page queued in the same cycle
      cpl_ready = 1'b1;
      push(tag + 1);
      step();
      cpl_ready = 1'b0;
      if (!release_taken.exists(tag)) begin
        fail($sformatf("tag %0d: release not taken", tag));
      end
      for (int line = 30; line < 33; line++) begin
        host_write(tag, line, 16 + line);
      end
      wait_for("load", load_cycle, tag + 1);
      host_write(tag, 40, 50);
      step(port_hold[round]);
      w_ready = 1'b1;
      $display("tag %0d: slot %0d, fence request taken in cycle %0d, release offered %0d and taken %0d cycles later, tag %0d loaded %0d cycles after the release, last host write %0d cycles after the take",
               tag, slot_of[tag], take, release_offered[tag] - take, release_taken[tag] - take, tag + 1,
               load_cycle[tag + 1] - release_taken[tag], last_accept - take);
    end

    // The last page's fence request is taken in the cycle in which the
    // scheduler wants to set the match entry of the next page, in another
    // slot. The set must wait and still come, so the writes to that page's
    // copied lines are merged.
    wait_for("fence request", fence_offered, ROUNDS);
    push(ROUNDS + 1);
    begin
      int start;
      start = cycle;
      while (u_scheduler.arm_state != 2'd2 && cycle - start < WAIT_LIMIT) step();
    end
    cpl_ready = 1'b1;
    step();
    cpl_ready = 1'b0;
    if (set_collisions == 0) begin
      fail("no fence request taken in the cycle of a match set", 1'b1);
    end
    for (int line = 20; line < 23; line++) begin
      host_write(ROUNDS, line, 60 + line);
    end
    begin
      int start;
      start = cycle;
      while (copied[ROUNDS + 1][3:0] != 4'hf && cycle - start < WAIT_LIMIT) step();
    end
    for (int line = 0; line < 4; line++) begin
      host_write(ROUNDS + 1, line, 70 + line);
    end
    cpl_ready = 1'b1;
    wait_for("release", release_taken, ROUNDS);
    wait_for("release", release_taken, ROUNDS + 1);
    $display("tag %0d in slot %0d: fence request taken as the match entry of tag %0d in slot %0d was to be set",
             ROUNDS, slot_of[ROUNDS], ROUNDS + 1, slot_of[ROUNDS + 1]);
    step(20);
    finish();
  end

  // fence takes in the cycle of a wanted match set
  always @(posedge clk) begin
    if (!rst && u_scheduler.arm_state == 2'd2 && u_scheduler.taken && !u_scheduler.taken_release) begin
      set_collisions++;
    end
  end

  initial begin
    #20000.0;
    fail("time-out", 1'b1);
    finish();
  end
endmodule
