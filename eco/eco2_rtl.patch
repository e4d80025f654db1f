--- a/rtl/cbc_top_draw_table.sv
+++ b/rtl/cbc_top_draw_table.sv
@@ -2,7 +2,9 @@
 //
 // A draw is active from its start until every beat of its marked ranges has
 // been dispatched to the banks and the streamer has left it; req_draw_done
-// then pulses once. A draw-end marks the pages of its tag's last draw as ending.
+// then pulses once. A draw-end marks the pages of its tag's last draw as ending
+// and clears that draw's mask, so a duplicate draw-end marks nothing. A
+// draw-end whose tag's draw is still active is dropped and marks no page.
 module cbc_top_draw_table
   import cbc_pkg::*;
 (
@@ -30,6 +32,8 @@
   logic [NUM_TAGS-1:0][NUM_RANGES-1:0]  mask_q;
   logic [NUM_TAGS-1:0]                  done_q;
   logic [NUM_TAGS-1:0]                  finish;
+  logic [NUM_TAGS-1:0]                  clear;
+  logic                                 end_marking;
 
   // Completion
   always_comb begin
@@ -43,6 +47,15 @@
     end
   end
 
+  // Mask clear by a draw-end of an ended draw. A start of the same tag in the
+  // same cycle keeps its new mask.
+  always_comb begin
+    for (int t = 0; t < NUM_TAGS; t++) begin
+      clear[t] = end_valid && end_draw == DRAW_W'(t) && !active_q[t]
+                 && !(start_valid && start_draw == DRAW_W'(t));
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (reset) begin
       active_q <= '0;
@@ -55,6 +68,9 @@
         end else if (finish[t]) begin
           active_q[t] <= 1'b0;
         end
+        if (clear[t]) begin
+          mask_q[t] <= '0;
+        end
       end
     end
   end
@@ -70,11 +86,13 @@
 
   assign req_draw_done = done_q;
 
-  // Pages of a draw-end
+  // Pages of a draw-end, none while its tag's draw is active
+  assign end_marking = end_valid && !active_q[end_draw];
+
   always_comb begin
     end_pages = '0;
     for (int r = 0; r < NUM_RANGES; r++) begin
-      if (end_valid && mask_q[end_draw][r]) begin
+      if (end_marking && mask_q[end_draw][r]) begin
         end_pages[rename_entries[end_draw][r]] = 1'b1;
       end
     end
