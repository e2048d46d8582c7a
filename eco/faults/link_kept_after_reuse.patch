# ---------------------------------------------------------------
# link_kept_after_reuse.patch  Deliberate test bug, links outlive their label
# ---------------------------------------------------------------
# Deliberate test bug. The link entries are cleared only at the frame
# end, so a linked label that is freed and taken again for a new region
# is still sent to the old root and its pixels join the wrong region.
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -1139,12 +1139,6 @@
         prior_root <= new_link_root;
       end
     end else begin
-      if (open_take && open_take_label == last_label) begin
-        last_valid <= 1'b0;
-      end
-      if (open_take && open_take_label == prior_label) begin
-        prior_valid <= 1'b0;
-      end
     end
   end
 
