# ----------------------------------------------------------------------
# rtl.patch  Release 1.2's change to release 1.1's RTL
# ----------------------------------------------------------------------
# The provisional peak term just after a scan run is taken only with a
# column in the station. Without the column term, a merge joined in a
# cycle without a column, right after a scan run ends, adds that run's
# term a second time and clears one record's blend flag.
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -696,7 +696,8 @@
   // The peak sum of a label-row run goes to its region at the run end,
   // and the scan run's provisional term at its own end. A term counted
   // just after the scan run goes to the cache, which still holds its
-  // region.
+  // region. Only a column in the station gives the term, because a merge
+  // joined in a cycle without one would add the stale entry's term again.
   logic               peak_in_cache;
   logic               fold_here;
   logic               tail_here;
@@ -704,7 +705,7 @@
 
   assign peak_in_cache = need_close & close_in_cache;
   assign fold_here     = run_end & (v_kind == RUN_LABELED);
-  assign tail_here     = ~fg & tail_pending & (scan_step != '0);
+  assign tail_here     = col_valid & ~fg & tail_pending & (scan_step != '0);
 
   always_comb begin
     finish_sums       = fold_here ? run_total : '0;
