diff --git a/tb/occlusion_pme_tb.sv b/tb/occlusion_pme_tb.sv
index c573454..951bd55 100644
--- a/tb/occlusion_pme_tb.sv
+++ b/tb/occlusion_pme_tb.sv
@@ -172,17 +172,22 @@ module occlusion_pme_tb;
   bit ready_pending = 1'b0;
   bit used_pages[page_t];
   longint first_offer = -1;
+  bit collect_accepts = 1'b0;
+  longint accept_cycles[$];
 
   // The host port must not let the fence request of a page be taken while
   // a write to that page waits at the tap, so cpl_ready looks at the record.
+  // fence_with_write lets it be taken in the cycle in which such a write is
+  // accepted.
   page_t tag_source[65536];
   logic cpl_permit = 1'b0;
   logic hold_releases = 1'b0;
+  logic fence_with_write = 1'b0;
   logic cpl_block;
 
   always_comb begin
     cpl_block = 1'b0;
-    if (cpl_valid === 1'b1 && cpl_data[16] === 1'b0 && host_wr_valid &&
+    if (cpl_valid === 1'b1 && cpl_data[16] === 1'b0 && host_wr_valid && !fence_with_write &&
         tag_source[cpl_data[15:0]] == host_wr_addr[45:12])
       cpl_block = 1'b1;
     if (cpl_valid === 1'b1 && cpl_data[16] === 1'b1 && hold_releases)
@@ -286,6 +291,8 @@ module occlusion_pme_tb;
       destination.step(dst_awvalid, dst_awaddr, dst_awid, dst_awlen, dst_awsize, dst_awburst,
                        dst_wvalid, dst_wdata, dst_wstrb, dst_wlast, dst_bready);
       completions.step(cpl_valid, cpl_data, cpl_ready);
+      if (collect_accepts && host_wr_valid === 1'b1 && host_wr_ready === 1'b1)
+        accept_cycles.push_back(cycle);
       host.step(host_wr_ready);
       descriptors.step(desc_ready);
       if (src_arvalid === 1'b1 && first_offer < 0)
@@ -575,8 +582,8 @@ module occlusion_pme_tb;
     if (core_resets > 0 || apb_resets > 0)
       $display("resets: %0d core and %0d APB, readies and valids low at the first edge of each; a host write or descriptor offered at %0d of the core ones",
                core_resets, apb_resets, core_offers_at_first_edge);
-    $display("pages checked %0d, host writes %0d, copy writes carrying host bytes %0d, host writes between a fence request and its release %0d",
-             model.pages_checked, model.host_writes, model.merged_in_copy, model.fenced_writes);
+    $display("pages checked %0d, host writes %0d, copy writes carrying host bytes %0d, host writes between a fence request and its release %0d, after the take %0d",
+             model.pages_checked, model.host_writes, model.merged_in_copy, model.fenced_writes, model.late_writes);
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
@@ -1500,6 +1507,222 @@ module occlusion_pme_tb;
       fail("fence edge", "no host write accepted one and two cycles before a fence request");
   endtask
 
+  // Late host writes
+
+  // The host port breaks its promise here. It writes a page in every cycle
+  // from the one in which the page's fence request is taken until the next
+  // page has started in the same slot. Every other slot holds a page whose
+  // first read is kept back, so the next page can only take the freed slot.
+  // The write port is held off from the release's offer until then, so that
+  // anything of the old page left in the lane would still be there when the
+  // slot is loaded again. With kind "apb" the APB reset comes before the
+  // release is taken, and with kind "core" a core reset replaces the release.
+
+  bit late_streaming = 1'b0;
+
+  task automatic late_stream_fill(page_t page, ref int next_line);
+    while (host.directed.size() < 8) begin
+      host.push({page, 6'(next_line % PAGE_LINES), 6'd0}, random_line(), random_strobes());
+      next_line++;
+    end
+  endtask
+
+  task automatic late_stream(page_t page, int next_line);
+    while (late_streaming) begin
+      late_stream_fill(page, next_line);
+      cycles(1);
+    end
+  endtask
+
+  task automatic late_write_round(pme_descriptor page, pme_descriptor next, int hold, string kind);
+    longint start;
+    longint take;
+    longint stop;
+    longint release_at;
+    int next_line;
+    int missing;
+    string text;
+    completions.hold = 1'b1;
+    completions.hold_releases = 1'b1;
+    start = cycle;
+    while (page.fence_offered < 0 && cycle - start < 5000)
+      cycles(1);
+    if (page.fence_offered < 0) begin
+      fail("late writes", $sformatf("no fence request for %s", page.name()));
+      completions.hold = 1'b0;
+      completions.hold_releases = 1'b0;
+      return;
+    end
+
+    // a write while the fence request is offered
+    host.push({page.source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
+    while (host.directed.size() > 0 || host.valid)
+      cycles(1);
+    cycles(20);
+
+    // the take, in the cycle of the stream's first write
+    accept_cycles.delete();
+    collect_accepts = 1'b1;
+    next_line = pick(0, 63);
+    late_stream_fill(page.source, next_line);
+    late_streaming = 1'b1;
+    fork
+      late_stream(page.source, next_line);
+    join_none
+    fence_with_write = 1'b1;
+    completions.hold = 1'b0;
+    start = cycle;
+    while (page.fence_taken < 0 && cycle - start < 100)
+      cycles(1);
+    fence_with_write = 1'b0;
+    take = page.fence_taken;
+    if (take < 0) begin
+      fail("late writes", $sformatf("fence request of %s not taken", page.name()));
+      take = cycle;
+    end
+
+    // The release needs no write after the take, so it comes while they go on.
+    while (page.release_offered < 0 && cycle - take < 300)
+      cycles(1);
+    if (page.release_offered < 0) begin
+      fail("late writes", $sformatf("no release of %s in 300 cycles of host writes after its fence request was taken",
+           page.name()));
+      late_streaming = 1'b0;
+      while (page.release_offered < 0 && cycle - take < 3000)
+        cycles(1);
+      late_streaming = 1'b1;
+      fork
+        late_stream(page.source, next_line);
+      join_none
+    end
+    destination.stop = 1'b1;
+    cycles(hold);
+
+    if (kind == "core") begin
+      core_reset_pulse(1'b0);
+      cycles(10);
+      destination.stop = 1'b0;
+      pclk_cycles(10);
+      expect_register(12'h00c, model.releases, "PAGES after a core reset with a release held");
+      expect_register(12'h010, model.error_releases, "ERRORS after a core reset with a release held");
+      next = push_fresh();
+    end
+    else begin
+      if (kind == "apb") begin
+        apb_reset_pulse();
+        expect_register(12'h004, 32'h0, "CTRL after an APB reset with a release held");
+      end
+      release_at = cycle;
+      completions.hold_releases = 1'b0;
+      while (page.release_taken < 0 && cycle - release_at < 100)
+        cycles(1);
+      if (page.release_taken < 0)
+        fail("late writes", $sformatf("release of %s not taken", page.name()));
+      if (kind == "apb") begin
+        cycles(200);
+        if (next.lane >= 0)
+          fail("late writes", $sformatf("%s started with ENABLE reset", next.name()));
+        expect_register(12'h00c, model.releases, "PAGES after an APB reset with a release held");
+        set_control(2'b01);
+      end
+    end
+
+    // on until the next page has been reading for a while
+    start = cycle;
+    while ((next.first_read < 0 || cycle < next.first_read + 20) && cycle - start < 2000)
+      cycles(1);
+    if (next.first_read < 0)
+      fail("late writes", $sformatf("%s not started after the release of %s", next.name(), page.name()));
+    late_streaming = 1'b0;
+    cycles(1);
+    host.directed.delete();
+    while (host.valid)
+      cycles(1);
+    collect_accepts = 1'b0;
+    destination.stop = 1'b0;
+    completions.hold = kind != "core";
+    completions.hold_releases = 1'b0;
+
+    // a write in every cycle from the take on, outside the core reset
+    stop = accept_cycles.size() > 0 ? accept_cycles[$] : take;
+    missing = 0;
+    text = "";
+    for (longint when = take; when <= stop; when++)
+      if (!(when inside {accept_cycles}) && !(kind == "core" && when > take + hold && when < ready_due)) begin
+        missing++;
+        if (missing <= 5)
+          text = {text, $sformatf(" %0d", when - take)};
+      end
+    if (missing > 0)
+      fail("late writes", $sformatf("%0d cycles from the fence take of %s to %0d cycles after it without a host write to the page:%s",
+           missing, page.name(), stop - take, text));
+    $display("late writes%s: %s in slot %0d, host writes from the fence take to %0d cycles after it, release offered %0d and taken %0d cycles after the take, %s first read %0d cycles after the take",
+             kind == "" ? "" : {" with ", kind, " reset"}, page.name(), page.slot, stop - take,
+             page.release_offered - take, page.release_taken >= 0 ? page.release_taken - take : -1, next.name(),
+             next.first_read - take);
+
+    // the next page in the same slot, unless a core reset freed every slot
+    start = cycle;
+    while (next.fence_offered < 0 && cycle - start < 5000)
+      cycles(1);
+    if (next.fence_offered < 0)
+      fail("late writes", $sformatf("no fence request for %s", next.name()));
+    else if (kind != "core" && next.slot != page.slot)
+      fail("late writes", $sformatf("%s in slot %0d, %s was in slot %0d", next.name(), next.slot, page.name(),
+           page.slot));
+    if (kind == "core") begin
+      start = cycle;
+      completions.hold = 1'b0;
+      while (next.release_taken < 0 && cycle - start < 5000)
+        cycles(1);
+      if (next.release_taken < 0)
+        fail("late writes", $sformatf("no release of %s after the core reset", next.name()));
+      $display("late writes with core reset: %s in slot %0d after the reset, %s was in slot %0d", next.name(),
+               next.slot, page.name(), page.slot);
+    end
+  endtask
+
+  task automatic completion_late_writes();
+    pme_descriptor page;
+    pme_descriptor next;
+    pme_descriptor blockers[$];
+    int holds[5] = '{0, 3, 12, 40, 6};
+    longint start;
+    host.rate_percent = 0;
+    completions.hold = 1'b0;
+    completions.ready_percent = 100;
+    drain(20000);
+    completions.hold = 1'b1;
+    page = push_fresh();
+    for (int i = 1; i < SLOTS_PER_LANE * int'(lanes); i++) begin
+      pme_descriptor blocker;
+      blocker = push_fresh();
+      source.pin(blocker.source, 1);
+      blockers.push_back(blocker);
+    end
+    start = cycle;
+    foreach (blockers[i])
+      while (blockers[i].lines_written < PAGE_LINES - 1 && cycle - start < 20000)
+        cycles(1);
+    foreach (holds[round]) begin
+      if (round == 3) begin
+        page_t same;
+        same = fresh_page();
+        next = push(same, same);
+      end
+      else
+        next = push_fresh();
+      late_write_round(page, next, holds[round], "");
+      page = next;
+    end
+    next = push_fresh();
+    late_write_round(page, next, 10, "apb");
+    page = next;
+    next = push_fresh();
+    late_write_round(page, next, 10, "core");
+    drain(20000);
+  endtask
+
   // fence request and release around host writes
   task automatic run_completion();
     pme_descriptor group[$];
@@ -1523,7 +1746,7 @@ module occlusion_pme_tb;
         host.push({group[i].source, 6'(pick(0, 63)), 6'd0}, random_line(), random_strobes());
     cycles(pick(0, 8));
 
-    // writes in the cycles right after each fence request is taken, ahead of its release
+    // writes in the cycles right after each fence request is taken, which are not merged
     completions.hold_releases = 1'b1;
     completions.hold = 1'b0;
     completions.ready_percent = 100;
@@ -1561,6 +1784,11 @@ module occlusion_pme_tb;
       end
     join_none
     drain(40000);
+    disable fork;
+    completions.hold_releases = 1'b0;
+    host.pause = 1'b0;
+
+    completion_late_writes();
   endtask
 
   // swap, chain through a spare page, self copy and a bystander behind them
@@ -2166,6 +2394,7 @@ module occlusion_pme_tb;
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("fault=%s", fault));
     void'($value$plusargs("cycle_limit=%d", cycle_limit));
+    void'($value$plusargs("error_lines=%d", error_lines));
     foreach (tag_source[i])
       tag_source[i] = '0;
 
diff --git a/tb/pme_ref_model.sv b/tb/pme_ref_model.sv
index 3125a73..219abf2 100644
--- a/tb/pme_ref_model.sv
+++ b/tb/pme_ref_model.sv
@@ -151,6 +151,7 @@ package pme_ref_model_pkg;
     int unsigned pages_checked = 0;
     int unsigned merge_back_count = 0;
     int unsigned fenced_writes = 0;
+    int unsigned late_writes = 0;
 
     longint window_start = -1;
     longint window_end = -1;
@@ -442,13 +443,18 @@ package pme_ref_model_pkg;
       end
     endfunction
 
+    // A write accepted after the fence request's take is not merged.
     function void check_merge_back(pme_descriptor descriptor, int line, line_t data,
                                    strobe_t strobes, longint data_cycle);
       pme_line_history line_history;
       strobe_t written;
       strobe_t match;
+      longint high;
       line_history = history[descriptor.source_line(line)];
-      written = line_history.written(line_history.base_cycle, data_cycle);
+      high = data_cycle;
+      if (descriptor.fence_taken >= 0 && descriptor.fence_taken < high)
+        high = descriptor.fence_taken;
+      written = line_history.written(line_history.base_cycle, high);
       merge_back_count++;
       if (fault == "merge_back" && merge_back_count == 5)
         strobes = ALL_BYTES;
@@ -457,7 +463,7 @@ package pme_ref_model_pkg;
              line, descriptor.name(), strobes, written));
       if (fault == "merge_data" && merge_back_count == 5)
         data = ~data;
-      match = line_history.matching(data, line_history.base_cycle, data_cycle);
+      match = line_history.matching(data, line_history.base_cycle, high);
       if ((strobes & ~match) != 0)
         fail("merge-back data", $sformatf("line %0d of %s byte %0d holds no value the host wrote",
              line, descriptor.name(), first_zero(match | ~strobes)));
@@ -485,12 +491,19 @@ package pme_ref_model_pkg;
       descriptor = owner(address[45:12]);
       if (descriptor != null && descriptor.source != address[45:12])
         descriptor = null;
+      if (descriptor != null) begin
+        if (descriptor.fence_taken >= 0 && descriptor.release_offered < 0)
+          fenced_writes++;
+        // after the take the tap no longer matches the page
+        if (descriptor.fence_taken >= 0 && cycle > descriptor.fence_taken) begin
+          late_writes++;
+          descriptor = null;
+        end
+      end
       if (descriptor != null) begin
         host_hits++;
         last_hit = cycle;
         descriptor.last_host_write = cycle;
-        if (descriptor.fence_taken >= 0 && descriptor.release_offered < 0)
-          fenced_writes++;
       end
       entry = int'(cycle % longint'(LOG_SIZE));
       log_cycle[entry] = cycle;
@@ -593,13 +606,15 @@ package pme_ref_model_pkg;
           history.delete(descriptor.source_line(line));
     endfunction
 
-    // destination page against the source page as it stood when the fence request was taken
+    // destination page against the source page as it stood when the fence
+    // request was taken, with the writes accepted in that cycle and none later
     function void check_page(pme_descriptor descriptor);
       longint low;
+      longint high;
       int bad_lines;
       low = descriptor.fence_taken;
-      if (descriptor.release_offered - RELEASE_REACH > low)
-        low = descriptor.release_offered - RELEASE_REACH;
+      // a later write to a self copy lands on its destination
+      high = descriptor.source == descriptor.destination ? descriptor.release_taken : low;
       bad_lines = 0;
       pages_checked++;
       for (int line = 0; line < PAGE_LINES; line++) begin
@@ -614,7 +629,7 @@ package pme_ref_model_pkg;
         end
         line_history = history[descriptor.source_line(line)];
         seen = read_memory(descriptor.destination_line(line));
-        match = line_history.matching(seen, low, descriptor.release_taken);
+        match = line_history.matching(seen, low, high);
         if (match != ALL_BYTES) begin
           bad_lines++;
           byte_index = first_zero(match);
diff --git a/tb/pme_tb_pkg.sv b/tb/pme_tb_pkg.sv
index 331e363..89425b1 100644
--- a/tb/pme_tb_pkg.sv
+++ b/tb/pme_tb_pkg.sv
@@ -16,11 +16,12 @@ package pme_tb_pkg;
   int unsigned lanes = 4;
   longint cycle = 0;
   int unsigned errors = 0;
+  int unsigned error_lines = 40;
   string fault = "none";
 
   function automatic void fail(string check, string text);
     errors++;
-    if (errors <= 40)
+    if (errors <= error_lines)
       $display("ERROR %s, cycle %0d: %s", check, cycle, text);
   endfunction
 
diff --git a/tests/release_race_eco/release_race_eco.f b/tests/release_race_eco/release_race_eco.f
new file mode 100644
index 0000000..ed5bd6e
--- /dev/null
+++ b/tests/release_race_eco/release_race_eco.f
@@ -0,0 +1,25 @@
+--timescale 1ns/1ps
+rtl/pme_pkg.sv
+rtl/pme_host_match.sv
+rtl/pme_host_tap.sv
+rtl/pme_sched_completion.sv
+rtl/pme_sched_gate_enable.sv
+rtl/pme_sched_lane_choice.sv
+rtl/pme_sched_overlap.sv
+rtl/pme_scheduler.sv
+rtl/pme_lane.sv
+rtl/pme_lane_bank.sv
+rtl/pme_lane_find_first.sv
+rtl/pme_lane_free_list.sv
+rtl/pme_lane_line_update.sv
+rtl/pme_lane_lock_table.sv
+rtl/pme_lane_merge_back.sv
+rtl/pme_lane_r_buffer.sv
+rtl/pme_lane_slot_table.sv
+rtl/pme_lane_walker.sv
+rtl/pme_lane_write_out.sv
+rtl/pme_ram_128x64.sv
+rtl/pme_regfile_128x64.sv
+rtl/models/fakeregfile_128x64.sv
+rtl/models/fakeram7_128x64.sv
+tests/release_race_eco/release_race_eco_tb.sv
diff --git a/tests/release_race_eco/release_race_eco_tb.sv b/tests/release_race_eco/release_race_eco_tb.sv
new file mode 100644
index 0000000..6a856c6
--- /dev/null
+++ b/tests/release_race_eco/release_race_eco_tb.sv
@@ -0,0 +1,708 @@
+// One lane behind the host write tap and the scheduler, with host writes
+// after a fence request is taken, the release and the same slot loaded again
+module release_race_eco_tb;
+  import pme_pkg::*;
+
+  localparam int LANES = 1;
+  localparam int SLOTS = SLOTS_PER_LANE * LANES;
+  localparam int ROUNDS = 4;
+  localparam int WAIT_LIMIT = 3000;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+  always #0.476 clk = ~clk;
+
+  // host port
+  logic                host_wr_valid = 1'b0;
+  logic                host_wr_ready;
+  logic [ADDR_W-1:0]   host_wr_addr = '0;
+  logic [DATA_W-1:0]   host_wr_data = '0;
+  logic [BE_W-1:0]     host_wr_be = '0;
+
+  // tap and scheduler
+  logic                         page_write;
+  logic [4:0]                   page_index;
+  logic                         match_set;
+  logic                         match_clear;
+  logic [4:0]                   match_index;
+  logic [SLOTS-1:0][PAGE_W-1:0] slot_src_page;
+  logic [LANES-1:0]             hit_valid;
+  logic [2:0]                   hit_slot;
+  logic [LINE_W-1:0]            hit_line;
+  logic [DATA_W-1:0]            host_data;
+  logic [BE_W-1:0]              host_be;
+  logic [LANES-1:0][1:0]        credit_return;
+  logic [LANES-1:0]             hole_request;
+
+  // queue head
+  logic                head_valid = 1'b0;
+  logic [PAGE_W-1:0]   head_src_page = '0;
+  logic [PAGE_W-1:0]   head_dst_page = '0;
+  logic [TAG_W-1:0]    head_tag = '0;
+  logic                head_pop;
+
+  // scheduler and lane
+  logic [LANES-1:0]                     load_valid;
+  logic [2:0]                           load_slot;
+  logic [PAGE_W-1:0]                    load_src_page;
+  logic [PAGE_W-1:0]                    load_dst_page;
+  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_ready;
+  logic [LANES-1:0]                     go_valid;
+  logic [2:0]                           go_slot;
+  logic [LANES-1:0]                     free_valid;
+  logic [2:0]                           free_slot;
+  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_copied;
+  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_idle;
+  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_rd_err;
+  logic [LANES-1:0][SLOTS_PER_LANE-1:0] slot_wr_err;
+  logic [LANES-1:0]                     lane_busy;
+  logic                                 shared_request;
+  logic [LANES-1:0]                     lane_request;
+  logic                                 cpl_valid;
+  logic                                 cpl_ready = 1'b0;
+  logic [31:0]                          cpl_data;
+  logic                                 stat_busy;
+  logic [7:0]                           stat_slots;
+  logic [31:0]                          stat_pages;
+  logic [31:0]                          stat_errors;
+
+  // source and destination ports of the lane
+  logic                ar_valid;
+  logic                ar_ready = 1'b1;
+  logic [ADDR_W-1:0]   ar_addr;
+  logic [3:0]          ar_lock;
+  logic                r_valid = 1'b0;
+  logic [3:0]          r_lock = '0;
+  logic [DATA_W-1:0]   r_data = '0;
+  logic [1:0]          r_resp = '0;
+  logic                r_credit;
+  logic                w_valid;
+  logic                w_ready = 1'b1;
+  logic [ADDR_W-1:0]   w_addr;
+  logic [DATA_W-1:0]   w_data;
+  logic [BE_W-1:0]     w_strb;
+  logic                b_valid = 1'b0;
+  logic [1:0]          b_resp = '0;
+
+  pme_host_tap #(
+    .LANES (LANES)
+  ) u_tap (
+    .clk_core      (clk),
+    .clk_shared    (clk),
+    .rst           (rst),
+    .host_wr_valid (host_wr_valid),
+    .host_wr_ready (host_wr_ready),
+    .host_wr_addr  (host_wr_addr),
+    .host_wr_data  (host_wr_data),
+    .host_wr_be    (host_wr_be),
+    .page_write    (page_write),
+    .page_index    (page_index),
+    .page_value    (load_src_page),
+    .match_set     (match_set),
+    .match_clear   (match_clear),
+    .match_index   (match_index),
+    .slot_page     (slot_src_page),
+    .hit_valid     (hit_valid),
+    .hit_slot      (hit_slot),
+    .hit_line      (hit_line),
+    .host_data     (host_data),
+    .host_be       (host_be),
+    .credit_return (credit_return),
+    .hole_request  (hole_request)
+  );
+
+  pme_scheduler #(
+    .LANES (LANES)
+  ) u_scheduler (
+    .clk            (clk),
+    .rst            (rst),
+    .cfg_enable     (1'b1),
+    .head_valid     (head_valid),
+    .head_src_page  (head_src_page),
+    .head_dst_page  (head_dst_page),
+    .head_tag       (head_tag),
+    .head_pop       (head_pop),
+    .queue_busy     (head_valid),
+    .page_write     (page_write),
+    .page_index     (page_index),
+    .match_set      (match_set),
+    .match_clear    (match_clear),
+    .match_index    (match_index),
+    .slot_src_page  (slot_src_page),
+    .load_valid     (load_valid),
+    .load_slot      (load_slot),
+    .load_src_page  (load_src_page),
+    .load_dst_page  (load_dst_page),
+    .slot_ready     (slot_ready),
+    .go_valid       (go_valid),
+    .go_slot        (go_slot),
+    .free_valid     (free_valid),
+    .free_slot      (free_slot),
+    .slot_copied    (slot_copied),
+    .slot_idle      (slot_idle),
+    .slot_rd_err    (slot_rd_err),
+    .slot_wr_err    (slot_wr_err),
+    .lane_busy      (lane_busy),
+    .shared_request (shared_request),
+    .lane_request   (lane_request),
+    .cpl_valid      (cpl_valid),
+    .cpl_ready      (cpl_ready),
+    .cpl_data       (cpl_data),
+    .stat_busy      (stat_busy),
+    .stat_slots     (stat_slots),
+    .stat_pages     (stat_pages),
+    .stat_errors    (stat_errors)
+  );
+
+  pme_lane u_lane (
+    .clk           (clk),
+    .rst           (rst),
+    .hit_valid     (hit_valid[0]),
+    .hit_slot      (hit_slot),
+    .hit_line      (hit_line),
+    .host_data     (host_data),
+    .host_be       (host_be),
+    .credit_return (credit_return[0]),
+    .hole_request  (hole_request[0]),
+    .load_valid    (load_valid[0]),
+    .load_slot     (load_slot),
+    .load_src_page (load_src_page),
+    .load_dst_page (load_dst_page),
+    .slot_ready    (slot_ready[0]),
+    .go_valid      (go_valid[0]),
+    .go_slot       (go_slot),
+    .free_valid    (free_valid[0]),
+    .free_slot     (free_slot),
+    .slot_copied   (slot_copied[0]),
+    .slot_idle     (slot_idle[0]),
+    .slot_rd_err   (slot_rd_err[0]),
+    .slot_wr_err   (slot_wr_err[0]),
+    .lane_busy     (lane_busy[0]),
+    .ar_valid      (ar_valid),
+    .ar_ready      (ar_ready),
+    .ar_addr       (ar_addr),
+    .ar_lock       (ar_lock),
+    .r_valid       (r_valid),
+    .r_lock        (r_lock),
+    .r_data        (r_data),
+    .r_resp        (r_resp),
+    .r_credit      (r_credit),
+    .w_valid       (w_valid),
+    .w_ready       (w_ready),
+    .w_addr        (w_addr),
+    .w_data        (w_data),
+    .w_strb        (w_strb),
+    .b_valid       (b_valid),
+    .b_resp        (b_resp)
+  );
+
+  int cycle = 0;
+  int errors = 0;
+  int init_hazards = 0;
+  int set_collisions = 0;
+  logic [63:0] unwalked [SLOTS_PER_LANE] = '{default: '0};
+  logic        wrapped [SLOTS_PER_LANE] = '{default: 1'b0};
+
+  function automatic void fail(string text, bit shown = 1'b0);
+    errors++;
+    if (errors <= 40 || shown) begin
+      $display("ERROR: cycle %0d, %s", cycle, text);
+    end
+  endfunction
+
+  function automatic logic [DATA_W-1:0] initial_line(logic [LINE_ADDR_W-1:0] line_address);
+    logic [DATA_W-1:0] value;
+    for (int i = 0; i < 8; i++) begin
+      value[64*i +: 64] = {8'(i), 16'h5eed, 40'(line_address)};
+    end
+    return value;
+  endfunction
+
+  function automatic logic [DATA_W-1:0] merge_bytes(logic [DATA_W-1:0] base, logic [DATA_W-1:0] data,
+                                                    logic [BE_W-1:0] bytes);
+    for (int i = 0; i < BE_W; i++) begin
+      if (bytes[i]) begin
+        base[8*i +: 8] = data[8*i +: 8];
+      end
+    end
+    return base;
+  endfunction
+
+  // memories, with host writes applied in the cycle the tap accepts them
+  logic [DATA_W-1:0] source_memory [logic [LINE_ADDR_W-1:0]];
+  logic [DATA_W-1:0] destination_memory [logic [LINE_ADDR_W-1:0]];
+
+  function automatic logic [DATA_W-1:0] source_line(logic [LINE_ADDR_W-1:0] line_address);
+    if (source_memory.exists(line_address)) begin
+      return source_memory[line_address];
+    end
+    return initial_line(line_address);
+  endfunction
+
+  // descriptors, indexed by tag
+  logic [PAGE_W-1:0] source_of [int];
+  logic [PAGE_W-1:0] destination_of [int];
+  int                slot_of [int];
+  int                load_cycle [int];
+  int                fence_offered [int];
+  int                fence_taken [int];
+  int                release_offered [int];
+  int                release_taken [int];
+  logic [DATA_W-1:0] at_fence [int][64];
+  logic [63:0]       read_issued [int];
+  logic [63:0]       copied [int];
+  logic [BE_W-1:0]   host_bytes [int][64];
+
+  function automatic int owner_of_source(logic [PAGE_W-1:0] page);
+    foreach (source_of[tag]) begin
+      if (source_of[tag] == page && !release_taken.exists(tag)) begin
+        return tag;
+      end
+    end
+    return -1;
+  endfunction
+
+  function automatic int owner_of_destination(logic [PAGE_W-1:0] page);
+    foreach (destination_of[tag]) begin
+      if (destination_of[tag] == page) begin
+        return tag;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Source reads are answered in order after six cycles, within the R
+  // buffer's credits, and every write three cycles after it is taken. The
+  // read takes the line before this cycle's host write.
+  logic [DATA_W-1:0] read_data [$];
+  int                read_locks [$];
+  int                read_times [$];
+  int                write_times [$];
+  int                credits = R_BUFFER;
+  int                host_accepts = 0;
+  int                last_accept = -1;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (!rst) begin
+      if (ar_valid && ar_ready) begin
+        int tag;
+        read_data.push_back(source_line(ar_addr[ADDR_W-1:6]));
+        read_locks.push_back(int'(ar_lock));
+        read_times.push_back(cycle);
+        tag = owner_of_source(ar_addr[ADDR_W-1:12]);
+        if (tag < 0) begin
+          fail($sformatf("read of line %011h, no page in flight", ar_addr));
+        end else begin
+          read_issued[tag][ar_addr[11:6]] = 1'b1;
+        end
+      end
+      if (host_wr_valid && host_wr_ready) begin
+        int tag;
+        logic [LINE_ADDR_W-1:0] line_address;
+        line_address = host_wr_addr[ADDR_W-1:6];
+        source_memory[line_address] = merge_bytes(source_line(line_address), host_wr_data, host_wr_be);
+        host_accepts++;
+        last_accept = cycle;
+        tag = owner_of_source(host_wr_addr[ADDR_W-1:12]);
+        if (tag >= 0 && !fence_taken.exists(tag)) begin
+          host_bytes[tag][host_wr_addr[11:6]] |= host_wr_be;
+        end
+      end
+      if (w_valid && w_ready) begin
+        check_write(w_addr, w_data, w_strb);
+        write_times.push_back(cycle);
+      end
+      if (cpl_valid) begin
+        completion(cpl_data, cpl_ready);
+      end
+      if (load_valid[0]) begin
+        int tag;
+        tag = owner_of_destination(load_dst_page);
+        if (tag < 0 || source_of[tag] != load_src_page) begin
+          fail($sformatf("slot %0d loaded with pages %09h and %09h, no descriptor", load_slot, load_src_page,
+                         load_dst_page));
+        end else begin
+          slot_of[tag] = int'(load_slot);
+          wrapped[load_slot] = 1'b0;
+          load_cycle[tag] = cycle;
+        end
+      end
+      check_lane();
+    end
+  end
+
+  always @(negedge clk) begin
+    if (!rst) begin
+      if (r_credit) begin
+        credits++;
+      end
+      r_valid = 1'b0;
+      if (read_locks.size() > 0 && credits > 0 && cycle - read_times[0] >= 6) begin
+        r_valid = 1'b1;
+        r_lock = 4'(read_locks.pop_front());
+        r_data = read_data.pop_front();
+        void'(read_times.pop_front());
+        credits--;
+      end
+      b_valid = 1'b0;
+      if (write_times.size() > 0 && cycle - write_times[0] >= 3) begin
+        b_valid = 1'b1;
+        void'(write_times.pop_front());
+      end
+    end
+  end
+
+  // A page's first write to a line is its copy write, after the line's read.
+  // A later write is a merge-back and may carry only bytes that host writes
+  // set on that line of the page's own source before its fence request was
+  // taken.
+  function automatic void check_write(logic [ADDR_W-1:0] address, logic [DATA_W-1:0] data,
+                                      logic [BE_W-1:0] strobes);
+    int tag;
+    int line;
+    logic [LINE_ADDR_W-1:0] line_address;
+    line_address = address[ADDR_W-1:6];
+    line = int'(address[11:6]);
+    tag = owner_of_destination(address[ADDR_W-1:12]);
+    destination_memory[line_address] = merge_bytes(destination_memory.exists(line_address) ?
+                                                   destination_memory[line_address] : '0, data, strobes);
+    if (tag < 0) begin
+      fail($sformatf("write to line %011h, no page in flight", address));
+      return;
+    end
+    if (release_taken.exists(tag)) begin
+      fail($sformatf("write to line %0d of tag %0d's destination after its release", line, tag));
+      return;
+    end
+    if (!copied[tag][line]) begin
+      copied[tag][line] = 1'b1;
+      if (!read_issued[tag][line] || strobes != '1) begin
+        fail($sformatf("write to line %0d of tag %0d's destination (WSTRB %016h) before its copy", line, tag,
+                       strobes));
+      end
+    end else if ((strobes & ~host_bytes[tag][line]) != '0) begin
+      fail($sformatf("merge-back to line %0d of tag %0d's destination with WSTRB %016h, host wrote %016h there",
+                     line, tag, strobes, host_bytes[tag][line]));
+    end
+  endfunction
+
+  // The destination must hold the source as it stood when the fence request
+  // was taken, with the writes accepted in that cycle and none later.
+  function automatic void check_page(int tag);
+    int bad;
+    bad = 0;
+    for (int line = 0; line < 64; line++) begin
+      logic [LINE_ADDR_W-1:0] line_address;
+      logic [DATA_W-1:0] seen;
+      line_address = {destination_of[tag], 6'(line)};
+      seen = destination_memory.exists(line_address) ? destination_memory[line_address] : 'x;
+      if (seen !== at_fence[tag][line]) begin
+        bad++;
+        if (bad <= 4) begin
+          fail($sformatf("line %0d of tag %0d's destination differs from its source at the fence take%s", line,
+                         tag, seen === source_line({source_of[tag], 6'(line)}) ? " (holds a later host write)" : ""));
+        end
+      end
+    end
+    if (bad == 0) begin
+      $display("tag %0d: destination equals the source at its fence take", tag);
+    end
+  endfunction
+
+  function automatic void completion(logic [31:0] record, logic taken);
+    int tag;
+    tag = int'(record[15:0]);
+    if (!source_of.exists(tag)) begin
+      fail($sformatf("completion %08h names no descriptor", record));
+      return;
+    end
+    if (!record[16]) begin
+      if (!fence_offered.exists(tag)) begin
+        fence_offered[tag] = cycle;
+      end
+      if (taken) begin
+        fence_taken[tag] = cycle;
+        for (int line = 0; line < 64; line++) begin
+          at_fence[tag][line] = source_line({source_of[tag], 6'(line)});
+        end
+      end
+    end else begin
+      if (!release_offered.exists(tag)) begin
+        release_offered[tag] = cycle;
+      end
+      if (taken) begin
+        release_taken[tag] = cycle;
+        check_page(tag);
+      end
+    end
+  endfunction
+
+  // Hierarchical checks. The scheduler frees a slot only while the lane holds
+  // nothing of it, and while INIT clears a slot's state words no operation of
+  // that slot is in the line-update stages.
+
+  function automatic string stage_holding(int slot);
+    if (u_lane.u_line_update.m0_valid && int'(u_lane.u_line_update.m0.slot) == slot) begin
+      return $sformatf("M0 (operation %0d, line %0d)", u_lane.u_line_update.m0.op, u_lane.u_line_update.m0.line);
+    end
+    if (u_lane.u_line_update.m1_valid && int'(u_lane.u_line_update.m1.slot) == slot) begin
+      return $sformatf("M1 (operation %0d, line %0d)", u_lane.u_line_update.m1.op, u_lane.u_line_update.m1.line);
+    end
+    if (u_lane.u_line_update.m2_valid && int'(u_lane.u_line_update.m2.slot) == slot) begin
+      return $sformatf("M2 (operation %0d, line %0d)", u_lane.u_line_update.m2.op, u_lane.u_line_update.m2.line);
+    end
+    if (u_lane.u_line_update.w_field_write && int'(u_lane.u_line_update.w_slot) == slot) begin
+      return $sformatf("W (field write, line %0d)", u_lane.u_line_update.w_line);
+    end
+    return "";
+  endfunction
+
+  function automatic void check_lane();
+    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
+      logic clearing;
+      string stage;
+      if (u_lane.u_slot_table.entries[slot] > 8'(BANK_ENTRIES) && !wrapped[slot]) begin
+        fail($sformatf("slot %0d counts %0d bank entries", slot, u_lane.u_slot_table.entries[slot]));
+        wrapped[slot] = 1'b1;
+      end
+      if (free_valid[0] && int'(free_slot) == slot &&
+          (!slot_idle[0][slot] || u_lane.u_slot_table.entries[slot] != 0 || u_lane.u_slot_table.writes[slot] != 0)) begin
+        fail($sformatf("slot %0d freed with slot_idle %b, %0d entries and %0d writes in the lane", slot,
+                       slot_idle[0][slot], u_lane.u_slot_table.entries[slot], u_lane.u_slot_table.writes[slot]));
+      end
+      clearing = u_lane.u_slot_table.clearing[slot] ||
+                 (u_lane.u_line_update.w_init && int'(u_lane.u_line_update.w_slot) == slot);
+      stage = clearing ? stage_holding(slot) : "";
+      if (stage != "") begin
+        init_hazards++;
+        fail($sformatf("slot %0d has an operation in %s while INIT clears its words", slot, stage));
+      end
+    end
+
+    // a new load's lines stay READY, and not combining, until the walker takes them
+    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
+      if (slot_ready[0][slot]) begin
+        unwalked[slot] = '1;
+      end
+      for (int line = 0; line < 64; line++) begin
+        logic [63:0] word;
+        logic [15:0] field;
+        if (!unwalked[slot][line]) begin
+          continue;
+        end
+        word = u_lane.u_line_update.u_state_table.u_macro.mem[{3'(slot), 4'(line >> 2)}];
+        field = word[16 * (line & 3) +: 16];
+        if (field[3:0] != 4'd0) begin
+          fail($sformatf("line %0d of slot %0d holds field %04h before its walk", line, slot, field));
+          unwalked[slot][line] = 1'b0;
+        end
+      end
+    end
+    if (u_lane.u_line_update.m2_valid && u_lane.u_line_update.m2.op == 2'd1) begin
+      unwalked[u_lane.u_line_update.m2.slot][u_lane.u_line_update.m2.line] = 1'b0;
+    end
+
+    // counts of a new load start at zero
+    for (int slot = 0; slot < SLOTS_PER_LANE; slot++) begin
+      if (slot_ready[0][slot] &&
+          (u_lane.u_slot_table.entries[slot] != 0 || u_lane.u_slot_table.writes[slot] != 0)) begin
+        fail($sformatf("slot %0d ready with %0d entries and %0d writes", slot, u_lane.u_slot_table.entries[slot],
+                       u_lane.u_slot_table.writes[slot]));
+      end
+    end
+  endfunction
+
+  // sequence
+
+  task automatic step(int cycles = 1);
+    repeat (cycles) @(negedge clk);
+  endtask
+
+  task automatic push(int tag);
+    source_of[tag] = 34'h100 + PAGE_W'(tag);
+    destination_of[tag] = 34'h200 + PAGE_W'(tag);
+    read_issued[tag] = '0;
+    copied[tag] = '0;
+    for (int line = 0; line < 64; line++) begin
+      host_bytes[tag][line] = '0;
+    end
+    head_valid = 1'b1;
+    head_src_page = source_of[tag];
+    head_dst_page = destination_of[tag];
+    head_tag = TAG_W'(tag);
+  endtask
+
+  // the queue head stays until the scheduler pops it
+  always @(negedge clk) begin
+    if (head_pop) begin
+      head_valid = 1'b0;
+    end
+  end
+
+  function automatic logic [DATA_W-1:0] host_line(int tag, int line, int index);
+    logic [DATA_W-1:0] value;
+    for (int i = 0; i < 16; i++) begin
+      value[32*i +: 32] = {8'(tag), 8'(index), 8'(line), 8'(i)};
+    end
+    return value;
+  endfunction
+
+  // one host write, held until the tap takes it
+  task automatic host_write(int tag, int line, int index);
+    int accepts_before;
+    accepts_before = host_accepts;
+    host_wr_valid = 1'b1;
+    host_wr_addr = {source_of[tag], 6'(line), 6'd0};
+    host_wr_data = host_line(tag, line, index);
+    host_wr_be = 64'h00ff_00ff_00ff_00ff << (index % 8);
+    do step(); while (host_accepts == accepts_before);
+    host_wr_valid = 1'b0;
+  endtask
+
+  task automatic wait_for(string what, ref int events [int], input int tag);
+    int start;
+    start = cycle;
+    while (!events.exists(tag) && cycle - start < WAIT_LIMIT) step();
+    if (!events.exists(tag)) begin
+      fail($sformatf("no %s of tag %0d in %0d cycles", what, tag, WAIT_LIMIT), 1'b1);
+      finish();
+    end
+  endtask
+
+  task automatic finish();
+    $display("INIT hazards seen: %0d", init_hazards);
+    if (errors == 0) begin
+      $display("RACE PASS");
+    end else begin
+      $display("RACE FAIL (%0d errors)", errors);
+    end
+    $finish;
+  endtask
+
+  // Cycles from the new load to the write port's release, one for each round
+  int port_hold [ROUNDS] = '{1, 8, 20, 40};
+
+  initial begin
+    step(5);
+    rst = 1'b0;
+    step(5);
+    push(0);
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      int tag;
+      int take;
+      tag = round;
+      wait_for("load", load_cycle, tag);
+      if (round > 0 && slot_of[tag] != slot_of[tag - 1]) begin
+        fail($sformatf("tag %0d loaded into slot %0d, not slot %0d", tag, slot_of[tag], slot_of[tag - 1]));
+      end
+      wait_for("fence request", fence_offered, tag);
+
+      // a write while the fence request is offered, merged
+      host_write(tag, 5, 0);
+      step(30);
+
+      // the take, with a write accepted in the same cycle
+      cpl_ready = 1'b1;
+      host_wr_valid = 1'b1;
+      host_wr_addr = {source_of[tag], 6'd10, 6'd0};
+      host_wr_data = host_line(tag, 10, 1);
+      host_wr_be = '1;
+      step();
+      cpl_ready = 1'b0;
+      host_wr_valid = 1'b0;
+      take = fence_taken.exists(tag) ? fence_taken[tag] : -1;
+      if (take < 0 || last_accept != take) begin
+        fail($sformatf("tag %0d: fence request taken in cycle %0d, host write accepted in cycle %0d", tag, take,
+                       last_accept));
+      end
+
+      // writes right after the take
+      for (int i = 0; i < 3; i++) begin
+        host_write(tag, 20 + i, 2 + i);
+      end
+      if (last_accept - take != 3) begin
+        fail($sformatf("tag %0d: writes after the take ended %0d cycles after it, 3 intended", tag,
+                       last_accept - take));
+      end
+
+      // writes past the release's idle sample, with the write port held off
+      wait_for("release", release_offered, tag);
+      w_ready = 1'b0;
+      for (int line = 0; line < 8; line++) begin
+        host_write(tag, line, 8 + line);
+        step(2);
+      end
+      step(40);
+
+      // the release taken, and the next page queued in the same cycle
+      cpl_ready = 1'b1;
+      push(tag + 1);
+      step();
+      cpl_ready = 1'b0;
+      if (!release_taken.exists(tag)) begin
+        fail($sformatf("tag %0d: release not taken", tag));
+      end
+      for (int line = 30; line < 33; line++) begin
+        host_write(tag, line, 16 + line);
+      end
+      wait_for("load", load_cycle, tag + 1);
+      host_write(tag, 40, 50);
+      step(port_hold[round]);
+      w_ready = 1'b1;
+      $display("tag %0d: slot %0d, fence request taken in cycle %0d, release offered %0d and taken %0d cycles later, tag %0d loaded %0d cycles after the release, last host write %0d cycles after the take",
+               tag, slot_of[tag], take, release_offered[tag] - take, release_taken[tag] - take, tag + 1,
+               load_cycle[tag + 1] - release_taken[tag], last_accept - take);
+    end
+
+    // The last page's fence request is taken in the cycle in which the
+    // scheduler wants to set the match entry of the next page, in another
+    // slot. The set must wait and still come, so the writes to that page's
+    // copied lines are merged.
+    wait_for("fence request", fence_offered, ROUNDS);
+    push(ROUNDS + 1);
+    begin
+      int start;
+      start = cycle;
+      while (u_scheduler.arm_state != 2'd2 && cycle - start < WAIT_LIMIT) step();
+    end
+    cpl_ready = 1'b1;
+    step();
+    cpl_ready = 1'b0;
+    if (set_collisions == 0) begin
+      fail("no fence request taken in the cycle of a match set", 1'b1);
+    end
+    for (int line = 20; line < 23; line++) begin
+      host_write(ROUNDS, line, 60 + line);
+    end
+    begin
+      int start;
+      start = cycle;
+      while (copied[ROUNDS + 1][3:0] != 4'hf && cycle - start < WAIT_LIMIT) step();
+    end
+    for (int line = 0; line < 4; line++) begin
+      host_write(ROUNDS + 1, line, 70 + line);
+    end
+    cpl_ready = 1'b1;
+    wait_for("release", release_taken, ROUNDS);
+    wait_for("release", release_taken, ROUNDS + 1);
+    $display("tag %0d in slot %0d: fence request taken as the match entry of tag %0d in slot %0d was to be set",
+             ROUNDS, slot_of[ROUNDS], ROUNDS + 1, slot_of[ROUNDS + 1]);
+    step(20);
+    finish();
+  end
+
+  // fence takes in the cycle of a wanted match set
+  always @(posedge clk) begin
+    if (!rst && u_scheduler.arm_state == 2'd2 && u_scheduler.taken && !u_scheduler.taken_release) begin
+      set_collisions++;
+    end
+  end
+
+  initial begin
+    #20000.0;
+    fail("time-out", 1'b1);
+    finish();
+  end
+endmodule
