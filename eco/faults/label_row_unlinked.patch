# ---------------------------------------------------------------
# label_row_unlinked.patch  Deliberate test bug, label row ignores both links
# ---------------------------------------------------------------
# Deliberate test bug. The label row reaches the labeler as stored, at
# the column register and at the column station alike, so every later
# tooth of a comb whose root was linked away reads or follows its link
# again, holds the labeler and overflows the pixel FIFO.
--- a/rtl/column_station.sv
+++ b/rtl/column_station.sv
@@ -140,11 +140,6 @@
   // way in and while they wait, so that a link made after the peak
   // detection's column register reaches the waiting columns too.
   function automatic logic [LABEL_W-1:0] through_link(input logic [LABEL_W-1:0] label);
-    if (link_valid && label == link_label) begin
-      return link_root;
-    end else if (prior_link_valid && label == prior_link_label) begin
-      return prior_link_root;
-    end
     return label;
   endfunction
 
--- a/rtl/nms.sv
+++ b/rtl/nms.sv
@@ -221,8 +221,8 @@
       col_resp                   <= early_resp;
       col_cand                   <= early_cand;
       col_fg_next                <= early_fg_next;
-      col_label                  <= through_link(early_label);
-      col_label_next             <= through_link(early_label_next);
+      col_label                  <= early_label;
+      col_label_next             <= early_label_next;
       col_label_stored           <= early_label;
       col_cand_up                <= early_cand_up;
       col_cand_up_next           <= early_cand_up_next;
