# ---------------------------------------------------------------
# prior_link_dropped.patch  Deliberate test bug, the link before the last is not kept
# ---------------------------------------------------------------
# Deliberate test bug. The prior link entry never passes a label, so
# only the last link reaches the label row, as in release 1.1, and the
# teeth of a comb linked away follow their link after every other link.
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -1159,7 +1159,7 @@
   assign link_valid       = open_link | last_valid;
   assign link_label       = open_link ? open_link_label : last_label;
   assign link_root        = open_link ? open_link_root : last_root;
-  assign prior_link_valid = prior_valid;
+  assign prior_link_valid = 1'b0;
   assign prior_link_label = prior_label;
   assign prior_link_root  = prior_root;
 
