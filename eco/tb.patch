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
 
