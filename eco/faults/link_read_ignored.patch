# ---------------------------------------------------------------
# link_read_ignored.patch  Deliberate test bug, link entries take made links only
# ---------------------------------------------------------------
# Deliberate test bug. A link that an operation or a prefetch reads never
# reaches the link entries, so after newer links the teeth of an older
# comb each follow their link again and hold the labeler.
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -1107,7 +1107,7 @@
   logic [LABEL_W-1:0] new_link_label;
   logic [LABEL_W-1:0] new_link_root;
 
-  assign new_link       = open_link | read_link;
+  assign new_link       = open_link;
   assign new_link_label = open_link ? open_link_label : read_link_label;
   assign new_link_root  = open_link ? open_link_root : read_entry.link;
   assign prior_keep     = prior_valid & prior_read & ~last_read;
