# ---------------------------------------------------------------
# tail_in_idle_cycle.patch  Deliberate test bug, tail term without a column
# ---------------------------------------------------------------
# Deliberate test bug. The provisional term just after a scan run is
# taken whenever a run end is pending, also in a cycle without a column,
# where a merge joined then adds the stale entry's term a second time.
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -708,1 +708,1 @@
-  assign tail_here     = col_valid & ~fg & tail_pending & (scan_step != '0);
+  assign tail_here     = ~fg & tail_pending & (scan_step != '0);
