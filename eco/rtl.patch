--- a/rtl/column_station.sv
+++ b/rtl/column_station.sv
@@ -28,10 +28,13 @@
   input  logic                in_wb_upgt,
   output logic                ready,
 
-  // Last link of the labeler
+  // Last two links of the labeler
   input  logic                link_valid,
   input  logic [LABEL_W-1:0]  link_label,
   input  logic [LABEL_W-1:0]  link_root,
+  input  logic                prior_link_valid,
+  input  logic [LABEL_W-1:0]  prior_link_label,
+  input  logic [LABEL_W-1:0]  prior_link_root,
 
   // Decoded column to the labeler
   input  logic                hold,
@@ -137,7 +140,12 @@
   // way in and while they wait, so that a link made after the peak
   // detection's column register reaches the waiting columns too.
   function automatic logic [LABEL_W-1:0] through_link(input logic [LABEL_W-1:0] label);
-    return (link_valid && label == link_label) ? link_root : label;
+    if (link_valid && label == link_label) begin
+      return link_root;
+    end else if (prior_link_valid && label == prior_link_label) begin
+      return prior_link_root;
+    end
+    return label;
   endfunction
 
   logic [LABEL_W-1:0] label_now;
--- a/rtl/labeler.sv
+++ b/rtl/labeler.sv
@@ -70,10 +70,13 @@
 
   output logic                region_drop,
 
-  // Last link made or read, for the label row
+  // Last two links made or read, for the label row
   output logic                link_valid,
   output logic [LABEL_W-1:0]  link_label,
-  output logic [LABEL_W-1:0]  link_root
+  output logic [LABEL_W-1:0]  link_root,
+  output logic                prior_link_valid,
+  output logic [LABEL_W-1:0]  prior_link_label,
+  output logic [LABEL_W-1:0]  prior_link_root
 );
 
   // ---------------------------------------------------------------
@@ -160,12 +163,18 @@
   logic               merge_held;
   region_result_t     merge_held_sums;
 
-  // Entry of a label-row root that the cache does not hold
+  // Entry of a label-row root that the cache does not hold, or the
+  // cache's last changed entry
   region_entry_t      upper;
   logic [LABEL_W-1:0] upper_label;
   logic               upper_valid;
   logic               upper_dirty;
 
+  // Last label whose run came into view while the cache or the upper
+  // entry held it, so that no slot was claimed for it
+  logic               seen_valid;
+  logic [LABEL_W-1:0] seen_label;
+
   wait_state_t        wait_state;
   op_kind_t           op_kind;
   logic [LABEL_W-1:0] op_label;
@@ -377,6 +386,8 @@
     logic               touch_next;
     logic               slot_ready;
     logic               slot_waiting;
+    logic               swap_dirty;
+    logic               keep_upper;
     region_entry_t      slot_data;
     region_entry_t      close_source;
 
@@ -421,6 +432,8 @@
     slot_ready      = 1'b0;
     slot_waiting    = 1'b0;
     slot_data       = cache;
+    swap_dirty      = 1'b0;
+    keep_upper      = 1'b0;
 
     // The sums of the last merge go to the cache in the next cycle, with
     // a provisional term due just after a run. A column that needs the
@@ -461,6 +474,7 @@
             slot_waiting = 1'b0;
             slot_data    = v_upper;
           end
+          keep_upper = v_upper_valid & seen_valid & (seen_label == v_upper_label);
           if (v_cache_valid && v_cache_label == root) begin
             v_kind  = RUN_LABELED;
             v_label = root;
@@ -471,6 +485,19 @@
             end else begin
               v_current_root = slot_data.link;
             end
+          end else if (v_upper_valid && v_upper_label == root && v_kind != RUN_LABELED) begin
+            // Swap the cache and the upper entry, with no table access.
+            swap_dirty    = v_upper_dirty;
+            v_upper       = v_cache;
+            v_upper_label = v_cache_label;
+            v_upper_valid = v_cache_valid;
+            v_upper_dirty = v_cache_dirty;
+            v_cache       = slot_data;
+            v_cache_label = root;
+            v_cache_valid = 1'b1;
+            v_cache_dirty = swap_dirty;
+            v_kind        = RUN_LABELED;
+            v_label       = root;
           end else if (slot_ready && !port_busy) begin
             port_busy = 1'b1;
             if (v_kind == RUN_LABELED) begin
@@ -488,14 +515,20 @@
                 v_next_root = v_label;
               end
             end else begin
-              // Load the prefetched root, writing the cache back first.
-              step_write    = v_cache_valid & v_cache_dirty;
-              step_addr     = v_cache_label;
-              step_wdata    = v_cache;
+              // Load the prefetched root, displacing the cache.
+              step_write = v_cache_valid & v_cache_dirty & (keep_upper | (v_upper_valid & v_upper_dirty));
+              step_addr  = keep_upper ? v_cache_label : v_upper_label;
+              step_wdata = keep_upper ? v_cache : v_upper;
+              if (v_cache_valid && v_cache_dirty && !keep_upper) begin
+                v_upper       = v_cache;
+                v_upper_label = v_cache_label;
+                v_upper_valid = 1'b1;
+                v_upper_dirty = 1'b1;
+              end
               v_cache       = slot_data;
               v_cache_label = root;
               v_cache_valid = 1'b1;
-              v_cache_dirty = v_upper_valid & (v_upper_label == root) & v_upper_dirty;
+              v_cache_dirty = 1'b0;
               v_kind        = RUN_LABELED;
               v_label       = root;
             end
@@ -529,19 +562,32 @@
     end
 
     // New label for a run that touches nothing
+    keep_upper = v_upper_valid & seen_valid & (seen_label == v_upper_label);
     if (col_valid && !col_end && !blocked && run_start && v_kind == RUN_NONE) begin
       if (v_touch_drop) begin
         v_kind = RUN_DROPPED;
       end else if (!any_free) begin
         v_kind = RUN_NO_LABEL;
-      end else if (v_cache_valid && v_cache_dirty && port_busy) begin
+      end else if (v_cache_valid && v_cache_dirty && port_busy
+                   && (keep_upper || (v_upper_valid && v_upper_dirty))) begin
         blocked = 1'b1;
       end else begin
+        // A changed cache entry moves to the upper entry, whose own
+        // changes are written back, unless a run of the upper's region
+        // is in view. The cache is then written back.
         if (v_cache_valid && v_cache_dirty) begin
-          port_busy  = 1'b1;
-          step_write = 1'b1;
-          step_addr  = v_cache_label;
-          step_wdata = v_cache;
+          if (keep_upper || (v_upper_valid && v_upper_dirty)) begin
+            port_busy  = 1'b1;
+            step_write = 1'b1;
+            step_addr  = keep_upper ? v_cache_label : v_upper_label;
+            step_wdata = keep_upper ? v_cache : v_upper;
+          end
+          if (!keep_upper) begin
+            v_upper       = v_cache;
+            v_upper_label = v_cache_label;
+            v_upper_valid = 1'b1;
+            v_upper_dirty = 1'b1;
+          end
         end
         v_allocate       = 1'b1;
         v_kind           = RUN_LABELED;
@@ -696,7 +742,8 @@
   // The peak sum of a label-row run goes to its region at the run end,
   // and the scan run's provisional term at its own end. A term counted
   // just after the scan run goes to the cache, which still holds its
-  // region.
+  // region. Only a column in the station gives the term, because a merge
+  // joined in a cycle without one would add the stale entry's term again.
   logic               peak_in_cache;
   logic               fold_here;
   logic               tail_here;
@@ -704,7 +751,7 @@
 
   assign peak_in_cache = need_close & close_in_cache;
   assign fold_here     = run_end & (v_kind == RUN_LABELED);
-  assign tail_here     = ~fg & tail_pending & (scan_step != '0);
+  assign tail_here     = col_valid & ~fg & tail_pending & (scan_step != '0);
 
   always_comb begin
     finish_sums       = fold_here ? run_total : '0;
@@ -791,6 +838,21 @@
 
   assign fetch_claim = ahead_start & ~ahead_claimed & (ahead_label != LABEL_DROPPED)
                      & fetch_room & ~fetch_known;
+
+  // An upper entry whose region has a run in view stays when the cache is
+  // displaced, because that run found no slot and would need a read.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      seen_valid <= 1'b0;
+      seen_label <= '0;
+    end else if (finish && col_end) begin
+      seen_valid <= 1'b0;
+    end else if (ahead_start && ((cache_valid && cache_label == ahead_label)
+                                 || (upper_valid && upper_label == ahead_label))) begin
+      seen_valid <= 1'b1;
+      seen_label <= ahead_label;
+    end
+  end
   // A claim with nothing older pending is read in its own cycle.
   logic fetch_port_free;
   logic fetch_direct;
@@ -1029,29 +1091,77 @@
     end
   end
 
+  // The link before the last one is kept too, so that the teeth of two
+  // combs linked away in one row reach the scan as their roots when they
+  // alternate. A new link whose label is the prior one's root makes that
+  // root its own, so a passed label is never a linked one. A link that was
+  // read stays in the prior entry against a made one, because a read shows
+  // that its label still reaches the scan unpassed, while a made link is
+  // mostly needed only by the columns already past the register.
+  logic               last_read;
+  logic               prior_valid;
+  logic               prior_read;
+  logic [LABEL_W-1:0] prior_label;
+  logic [LABEL_W-1:0] prior_root;
+  logic               prior_keep;
+  logic               new_link;
+  logic [LABEL_W-1:0] new_link_label;
+  logic [LABEL_W-1:0] new_link_root;
+
+  assign new_link       = open_link | read_link;
+  assign new_link_label = open_link ? open_link_label : read_link_label;
+  assign new_link_root  = open_link ? open_link_root : read_entry.link;
+  assign prior_keep     = prior_valid & prior_read & ~last_read;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      last_valid <= 1'b0;
-      last_label <= '0;
-      last_root  <= '0;
+      last_valid  <= 1'b0;
+      last_read   <= 1'b0;
+      last_label  <= '0;
+      last_root   <= '0;
+      prior_valid <= 1'b0;
+      prior_read  <= 1'b0;
+      prior_label <= '0;
+      prior_root  <= '0;
     end else if (col_valid && col_end) begin
-      last_valid <= 1'b0;
-    end else if (open_link) begin
-      last_valid <= 1'b1;
-      last_label <= open_link_label;
-      last_root  <= open_link_root;
-    end else if (read_link) begin
+      last_valid  <= 1'b0;
+      prior_valid <= 1'b0;
+    end else if (new_link) begin
       last_valid <= 1'b1;
-      last_label <= read_link_label;
-      last_root  <= read_entry.link;
-    end else if (open_take && open_take_label == last_label) begin
-      last_valid <= 1'b0;
+      last_read  <= ~open_link;
+      last_label <= new_link_label;
+      last_root  <= new_link_root;
+      // A take in the same cycle clears the entry of its label here too,
+      // the one that moves to the prior entry included.
+      if (last_valid && last_label != new_link_label && !prior_keep) begin
+        prior_valid <= ~(open_take && open_take_label == last_label);
+        prior_read  <= last_read;
+        prior_label <= last_label;
+        prior_root  <= (last_root == new_link_label) ? new_link_root : last_root;
+      end else begin
+        if (prior_root == new_link_label) begin
+          prior_root <= new_link_root;
+        end
+        if (open_take && open_take_label == prior_label) begin
+          prior_valid <= 1'b0;
+        end
+      end
+    end else begin
+      if (open_take && open_take_label == last_label) begin
+        last_valid <= 1'b0;
+      end
+      if (open_take && open_take_label == prior_label) begin
+        prior_valid <= 1'b0;
+      end
     end
   end
 
-  assign link_valid = open_link | last_valid;
-  assign link_label = open_link ? open_link_label : last_label;
-  assign link_root  = open_link ? open_link_root : last_root;
+  assign link_valid       = open_link | last_valid;
+  assign link_label       = open_link ? open_link_label : last_label;
+  assign link_root        = open_link ? open_link_root : last_root;
+  assign prior_link_valid = prior_valid;
+  assign prior_link_label = prior_label;
+  assign prior_link_root  = prior_root;
 
   // A label dropped at closure is freed in a cycle the record path
   // leaves free.
--- a/rtl/nms.sv
+++ b/rtl/nms.sv
@@ -45,10 +45,13 @@
   output logic                ahead_start,
   output logic [LABEL_W-1:0]  ahead_label,
 
-  // Last link of the labeler
+  // Last two links of the labeler
   input  logic                link_valid,
   input  logic [LABEL_W-1:0]  link_label,
-  input  logic [LABEL_W-1:0]  link_root
+  input  logic [LABEL_W-1:0]  link_root,
+  input  logic                prior_link_valid,
+  input  logic [LABEL_W-1:0]  prior_link_label,
+  input  logic [LABEL_W-1:0]  prior_link_root
 );
 
   localparam logic [1:0] KIND_COLUMN = 2'd0;
@@ -143,7 +146,12 @@
   // off its path to the macros. A link learned after a label has passed is
   // followed by the labeler itself.
   function automatic logic [LABEL_W-1:0] through_link(input logic [LABEL_W-1:0] label);
-    return (link_valid && label == link_label) ? link_root : label;
+    if (link_valid && label == link_label) begin
+      return link_root;
+    end else if (prior_link_valid && label == prior_link_label) begin
+      return prior_link_root;
+    end
+    return label;
   endfunction
 
   // ---------------------------------------------------------------
--- a/rtl/region_path.sv
+++ b/rtl/region_path.sv
@@ -82,6 +82,9 @@
   logic                link_valid;
   logic [LABEL_W-1:0]  link_label;
   logic [LABEL_W-1:0]  link_root;
+  logic                prior_link_valid;
+  logic [LABEL_W-1:0]  prior_link_label;
+  logic [LABEL_W-1:0]  prior_link_root;
 
   logic                wb_valid;
   logic [COLUMN_W-1:0] wb_column;
@@ -186,7 +189,10 @@
     .ahead_label            (ahead_label),
     .link_valid             (link_valid),
     .link_label             (link_label),
-    .link_root              (link_root)
+    .link_root              (link_root),
+    .prior_link_valid       (prior_link_valid),
+    .prior_link_label       (prior_link_label),
+    .prior_link_root        (prior_link_root)
   );
 
   column_station u_station (
@@ -216,6 +222,9 @@
     .link_valid           (link_valid),
     .link_label           (link_label),
     .link_root            (link_root),
+    .prior_link_valid     (prior_link_valid),
+    .prior_link_label     (prior_link_label),
+    .prior_link_root      (prior_link_root),
     .hold                 (hold),
     .col_valid            (st_valid),
     .col_end              (st_end),
@@ -301,7 +310,10 @@
     .region_drop           (region_drop),
     .link_valid            (link_valid),
     .link_label            (link_label),
-    .link_root             (link_root)
+    .link_root             (link_root),
+    .prior_link_valid      (prior_link_valid),
+    .prior_link_label      (prior_link_label),
+    .prior_link_root       (prior_link_root)
   );
 
   region_table u_region_table (
