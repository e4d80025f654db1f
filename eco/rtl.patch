--- a/rtl/cbc_fill_dispatch.sv
+++ b/rtl/cbc_fill_dispatch.sv
@@ -4,6 +4,8 @@
 // pending-write credit, and waits there otherwise, holding everything behind
 // it. A draw-begin moves to the command queue and a draw-end marks its pages
 // as ending, each in one cycle. fill_credit returns credits, both bits at once.
+// A beat whose page has no prefetch outstanding answers nothing: it is popped in
+// one cycle and goes nowhere.
 module cbc_fill_dispatch
   import cbc_pkg::*;
 (
@@ -18,6 +20,13 @@
   input  logic [BEAT_BITS-1:0]                      head_data,
   output logic                                      pop,
 
+  // Prefetches outstanding per page, from the page tracker's registers
+  input  logic [NUM_PAGES-1:0][$clog2(BEATS_PER_RANGE + 1)-1:0] prefetch_count,
+  input  logic                                      counting_prefetch_valid,
+  input  logic [PAGE_W-1:0]                         counting_prefetch_page,
+  input  logic                                      counting_dispatch_valid,
+  input  logic [PAGE_W-1:0]                         counting_dispatch_page,
+
   // Configuration packets
   input  logic                                      command_full,
   output logic                                      command_push,
@@ -40,8 +49,13 @@
 
   localparam int CREDIT_W = $clog2(PWB_DEPTH + 1);
   localparam int PAIRS = NUM_BANKS / 2;
+  localparam int OUTSTANDING_W = $clog2(BEATS_PER_RANGE + 1) + 1;
 
   logic                                   is_beat;
+  logic                                   is_stray;
+  logic [NUM_PAGES-1:0]                   page_open;
+  (* keep *)
+  logic                                   head_open;
   logic                                   is_begin;
   logic                                   is_end;
   logic [1:0]                             pair;
@@ -52,6 +66,7 @@
   logic [NUM_BANKS-1:0][CREDIT_W-1:0]     credit_q;
   logic [NUM_BANKS-1:0][CREDIT_W-1:0]     credit_next;
   logic [NUM_BANKS-1:0]                   take;
+  logic [NUM_BANKS-1:0]                   load;
 
   // Head decode
   assign page = head_id[FILL_ID_W-1:BEAT_W];
@@ -70,11 +85,28 @@
     end
   end
 
-  assign dispatch_valid = is_beat && credits_held;
+  // The tracker counts a prefetch or a dispatched beat one cycle late, so both
+  // waiting updates join the count. A copy of a page's last beat right behind it
+  // then finds nothing outstanding, and a beat answering the prefetch of the
+  // cycle before always finds it.
+  always_comb begin
+    for (int g = 0; g < NUM_PAGES; g++) begin
+      page_open[g] = OUTSTANDING_W'(prefetch_count[g])
+                     + OUTSTANDING_W'(counting_prefetch_valid && counting_prefetch_page == PAGE_W'(g))
+                     > OUTSTANDING_W'(counting_dispatch_valid && counting_dispatch_page == PAGE_W'(g));
+    end
+  end
+
+  // Synthesis keeps head_open as a net: the test arrives late, so the layout
+  // applies it beside each register that it reaches, off the dispatch path.
+  assign head_open = page_open[page];
+
+  assign is_stray = is_beat && !head_open;
+  assign dispatch_valid = is_beat && head_open && credits_held;
   assign dispatch_page = page;
   assign command_push = is_begin && !command_full;
   assign end_valid = is_end;
-  assign pop = dispatch_valid || command_push || end_valid;
+  assign pop = dispatch_valid || is_stray || command_push || end_valid;
 
   // Configuration fields
   assign command_draw = head_data[CFG_TAG_LSB +: DRAW_W];
@@ -99,6 +131,7 @@
   always_comb begin
     for (int b = 0; b < NUM_BANKS; b++) begin
       take[b] = dispatch_valid && pair == 2'(b / 2);
+      load[b] = is_beat && credits_held && pair == 2'(b / 2);
       credit_next[b] = credit_q[b] + CREDIT_W'(returned_q[b][0]) + CREDIT_W'(returned_q[b][1]);
       if (take[b]) begin
         credit_next[b] = credit_next[b] - CREDIT_W'(1);
@@ -129,9 +162,11 @@
       end
     end
 
+    // The index and data registers load any beat that holds its credits, so the
+    // late stray test reaches only valid_q. A stray beat leaves valid_q low.
     cbc_clock_gate u_data_gate (
       .clk         (clk),
-      .enable      (take[b]),
+      .enable      (load[b]),
       .test_enable (scan_en),
       .gated_clk   (gated_clk)
     );
--- a/rtl/cbc_page_tracker.sv
+++ b/rtl/cbc_page_tracker.sv
@@ -33,7 +33,14 @@
   output logic [PAGE_W-1:0]                 allocate_choice,
   output logic [PAGE_W:0]                   free_count,
 
-  output logic [NUM_PAGES-1:0]              page_complete
+  output logic [NUM_PAGES-1:0]              page_complete,
+
+  // Prefetch counts and the updates not yet counted, for the fill head's stray test
+  output logic [NUM_PAGES-1:0][$clog2(BEATS_PER_RANGE + 1)-1:0] prefetch_count,
+  output logic                              counting_prefetch_valid,
+  output logic [PAGE_W-1:0]                 counting_prefetch_page,
+  output logic                              counting_dispatch_valid,
+  output logic [PAGE_W-1:0]                 counting_dispatch_page
 );
 
   localparam int READ_COUNT_W = 11;
@@ -163,6 +170,12 @@
     end
   end
 
+  assign prefetch_count = prefetch_count_q;
+  assign counting_prefetch_valid = prefetch_valid_q;
+  assign counting_prefetch_page = prefetch_page_q;
+  assign counting_dispatch_valid = dispatch_valid_q;
+  assign counting_dispatch_page = dispatch_page_q;
+
   // Allocation prefers the parity that the previous draw did not use
   always_comb begin
     for (int g = 0; g < NUM_PAGES; g++) begin
--- a/rtl/henna_cbc.sv
+++ b/rtl/henna_cbc.sv
@@ -78,6 +78,11 @@
   logic                                               fifo_head_config;
   logic [FILL_ID_W-1:0]                               fifo_head_id;
   logic [BEAT_BITS-1:0]                               fifo_head_data;
+  logic [NUM_PAGES-1:0][$clog2(BEATS_PER_RANGE + 1)-1:0] prefetch_count;
+  logic                                               counting_prefetch_valid;
+  logic [PAGE_W-1:0]                                  counting_prefetch_page;
+  logic                                               counting_dispatch_valid;
+  logic [PAGE_W-1:0]                                  counting_dispatch_page;
   logic                                               fifo_pop;
   logic                                               command_full;
   logic                                               command_push;
@@ -199,6 +204,11 @@
     .head_id          (fifo_head_id),
     .head_data        (fifo_head_data),
     .pop              (fifo_pop),
+    .prefetch_count          (prefetch_count),
+    .counting_prefetch_valid (counting_prefetch_valid),
+    .counting_prefetch_page  (counting_prefetch_page),
+    .counting_dispatch_valid (counting_dispatch_valid),
+    .counting_dispatch_page  (counting_dispatch_page),
     .command_full     (command_full),
     .command_push     (command_push),
     .command_draw     (command_push_draw),
@@ -277,7 +287,12 @@
     .allocate_prefer_odd (allocate_prefer_odd),
     .allocate_choice     (allocate_choice),
     .free_count          (free_count),
-    .page_complete       (page_complete)
+    .page_complete       (page_complete),
+    .prefetch_count          (prefetch_count),
+    .counting_prefetch_valid (counting_prefetch_valid),
+    .counting_prefetch_page  (counting_prefetch_page),
+    .counting_dispatch_valid (counting_dispatch_valid),
+    .counting_dispatch_page  (counting_dispatch_page)
   );
 
   cbc_top_draw_table u_draws (
