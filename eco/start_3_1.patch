diff --git a/flow/release/cts.tcl b/flow/release/cts.tcl
deleted file mode 100644
index a68c7db..0000000
--- a/flow/release/cts.tcl
+++ /dev/null
@@ -1,9 +0,0 @@
-# SRAM CLOCKS
-# The taps stay off the clock gates' outputs, as in the compact derivative (flow/compact/cts.tcl):
-# a tap on a gate's output delays the gate's whole branch, and with the taps there the release's
-# tap check fails (run record Release 3.2, Layout). A tap hangs on the first buffer after a gate
-# at the earliest and is shared where that buffer has no fanout left; a shared tap drives up to
-# four SRAM buffers, so it is as strong as they are.
-set sram_taps_off_gates 1
-set sram_tap_sharing 1
-set sram_tap_buffer sg13g2_buf_8
diff --git a/rtl/monazite_loader.sv b/rtl/monazite_loader.sv
index 4543f99..5edc36c 100644
--- a/rtl/monazite_loader.sv
+++ b/rtl/monazite_loader.sv
@@ -97,8 +97,6 @@ module monazite_loader (
     end
 
     // SLOT CHOICE
-    // One set decides a sample 0: CTRL.run and CTRL.slot_en both enter the candidates, which are read in the
-    // cycle after the acceptance, so a set captured at that acceptance edge decides both.
     // Rank by the end of the running burst: an idle slot ranks first, then remaining symbols, then turn order.
     logic [3:0]       candidate;
     logic [3:0][10:0] rank;
@@ -112,7 +110,7 @@ module monazite_loader (
 
     always_comb begin
         for (int s = 0; s < 4; s++) begin
-            candidate[s] = cfg_run & cfg_slot_en[s] & next_free[s];
+            candidate[s] = cfg_slot_en[s] & next_free[s];
             if (slot_active[s]) begin
                 rank[s] = {1'b1, ~slot_sym[s], 2'(s) - slot_cnt - 2'd1};
             end else begin
@@ -191,7 +189,7 @@ module monazite_loader (
     logic ready_first;
 
     always_comb begin
-        boundary_ok = cfg_valid & choice_ok;
+        boundary_ok = cfg_valid & cfg_run & choice_ok;
         ready_idle = post_active | boundary_ok;
         ready_other = post_active ? (~post_last | boundary_ok) : boundary_ok;
         ready_first = ~post_active | ready_other;
