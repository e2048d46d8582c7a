# ---------------------------------------------------------------
# victim_written_back.patch  Deliberate test bug, displaced cache written back
# ---------------------------------------------------------------
# Deliberate test bug. A dirty cache entry that a new label or a load
# displaces is written back again instead of moving to the upper entry, so
# every tooth of a comb that alternates with new runs reads its region.
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -474,7 +474,7 @@
             slot_waiting = 1'b0;
             slot_data    = v_upper;
           end
-          keep_upper = v_upper_valid & seen_valid & (seen_label == v_upper_label);
+          keep_upper = 1'b1;
           if (v_cache_valid && v_cache_label == root) begin
             v_kind  = RUN_LABELED;
             v_label = root;
@@ -562,7 +562,7 @@
     end
 
     // New label for a run that touches nothing
-    keep_upper = v_upper_valid & seen_valid & (seen_label == v_upper_label);
+    keep_upper = 1'b1;
     if (col_valid && !col_end && !blocked && run_start && v_kind == RUN_NONE) begin
       if (v_touch_drop) begin
         v_kind = RUN_DROPPED;
