--- a/rtl/pme_host_match.sv
+++ b/rtl/pme_host_match.sv
@@ -1,6 +1,6 @@
 // Slot source pages and the page comparators of the host write tap.
 // A page is stored when its slot is loaded and compared only once matching
-// has been enabled, from the slot's start until its release is taken.
+// has been enabled, from the slot's start until its fence request is taken.
 module pme_host_match
   import pme_pkg::*;
 #(
--- a/rtl/pme_scheduler.sv
+++ b/rtl/pme_scheduler.sv
@@ -132,8 +132,14 @@
   );
 
   logic slot_freed;
+  logic fence_taken;
 
+  // The tap stops matching a slot's page in the cycle after its fence
+  // request is taken. No write can then hit the slot after the idle sample
+  // in DRAIN_IDLE, which comes at least ten cycles later, so nothing of the
+  // slot is left in its lane when the release frees it.
   assign slot_freed = taken && taken_release;
+  assign fence_taken = taken && !taken_release;
 
   // lane and slot for the next load
   logic       choice_valid;
@@ -315,9 +321,9 @@
             arm_state <= ARM_MATCH;
           end
         end
-        // a release taken in this cycle has the match port
+        // a fence request taken in this cycle has the match port
         ARM_MATCH: begin
-          if (!slot_freed) begin
+          if (!fence_taken) begin
             arm_state <= ARM_GO;
           end
         end
@@ -337,9 +343,9 @@
       free_valid <= '0;
       free_slot <= '0;
     end else begin
-      match_set <= arm_state == ARM_MATCH && !slot_freed;
-      match_clear <= slot_freed;
-      if (slot_freed) begin
+      match_set <= arm_state == ARM_MATCH && !fence_taken;
+      match_clear <= fence_taken;
+      if (fence_taken) begin
         match_index <= taken_slot;
       end else if (arm_state == ARM_MATCH) begin
         match_index <= arm_slot;
@@ -468,4 +474,12 @@
   // a slot is never loaded behind the scan's back
   load_outside_scan : assert property (@(posedge clk) disable iff (rst || !reset_applied) fire |-> !scanning);
 
+  // a slot is freed only while its lane reports it idle
+  logic [31:0] idle_wide;
+
+  assign idle_wide = 32'(idle_flat);
+
+  free_when_idle : assert property (@(posedge clk) disable iff (rst || !reset_applied)
+                                    slot_freed |-> idle_wide[taken_slot]);
+
 endmodule
