diff -ru a/rtl/vtmp.sv b/rtl/vtmp.sv
--- a/rtl/vtmp.sv	2026-12-24 02:16:43.502216626 +0000
+++ b/rtl/vtmp.sv	2026-12-24 02:17:03.054024100 +0000
@@ -101,6 +101,7 @@
   logic [13:0] fill_done_line;
   logic        release_line_valid;
   logic [6:0]  release_line;
+  logic [127:0] line_present;
 
   // Ingress and rings
   logic [13:0] ring_tail;
@@ -139,6 +140,7 @@
   logic [95:0] head_stamp;
   logic [15:0] head_tag;
   logic [15:0] head_source;
+  logic [15:0] head_source_next;
   logic [13:0] head_slot;
   logic [1:0]  ring_empty;
   logic [1:0]  waiting_due;
@@ -236,6 +238,7 @@
     .fill_done_line          (fill_done_line),
     .release_line_valid      (release_line_valid),
     .release_line            (release_line),
+    .line_present            (line_present),
     .hit_count               (hit_count)
   );
 
@@ -303,6 +306,7 @@
     .head_stamp    (head_stamp),
     .head_tag      (head_tag),
     .head_source   (head_source),
+    .head_source_next (head_source_next),
     .head_slot     (head_slot),
     .ring_empty    (ring_empty),
     .advance_valid (advance_valid),
@@ -331,6 +335,7 @@
     .head_stamp          (head_stamp),
     .head_tag            (head_tag),
     .head_source         (head_source),
+    .head_source_next    (head_source_next),
     .head_slot           (head_slot),
     .ring_empty          (ring_empty),
     .waiting_due         (waiting_due),
@@ -339,6 +344,9 @@
     .pop                 (pop),
     .release_line_valid  (release_line_valid),
     .release_line        (release_line),
+    .line_present        (line_present),
+    .fill_done_valid     (fill_done_valid),
+    .fill_done_line      (fill_done_line),
     .arrived             (arrived),
     .arrival_clear_valid (arrival_clear_valid),
     .arrival_clear_index (arrival_clear_index),
diff -ru a/rtl/vtmp_readahead.sv b/rtl/vtmp_readahead.sv
--- a/rtl/vtmp_readahead.sv	2026-12-24 02:16:43.502442860 +0000
+++ b/rtl/vtmp_readahead.sv	2026-12-24 02:16:51.538223230 +0000
@@ -33,6 +33,7 @@
 
   input  logic        release_line_valid,
   input  logic [6:0]  release_line,
+  output logic [127:0] line_present,
 
   output logic [31:0] hit_count
 );
@@ -246,9 +247,10 @@
       assign entry_within[LINE] = offset <= difference[4:0];
 
       // Decision stage: a read points at its entry in the selected window, a write at its
-      // entry in every window that holds the line
+      // entry in every window that holds the line. A read of a requested line hits, and its
+      // response waits in its ring until the fill's data is written.
       assign point = decide_at_line[LINE] && (decide_write ? decide_inside[w] : decide_select[w]);
-      assign entry_hit[LINE] = point && (state == VALID);
+      assign entry_hit[LINE] = point && ((state == VALID) || (state == REQUESTED));
       assign entry_leave[LINE] = (window_slide[w] && decide_within[LINE]) || window_takeover[w];
       assign invalidate = entry_leave[LINE] || (write_update && point);
       assign done = (fill_done_valid[0] && (fill_done_line[6:0] == 7'(LINE)))
@@ -261,6 +263,9 @@
                                  && (state == EMPTY) && (hold == 9'd0) && !hit_hold;
       assign eligible[e] = entry_eligible[LINE];
 
+      // Release reads the line once no fill is outstanding on it
+      assign line_present[LINE] = (state != REQUESTED) && (state != STALE);
+
       // Fill done applies before an invalidation in the same cycle
       always_comb begin
         state_after_done = state;
diff -ru a/rtl/vtmp_release.sv b/rtl/vtmp_release.sv
--- a/rtl/vtmp_release.sv	2026-12-24 02:16:43.502577843 +0000
+++ b/rtl/vtmp_release.sv	2026-12-24 04:35:39.188614142 +0000
@@ -33,6 +33,7 @@
   input  logic [95:0]  head_stamp,
   input  logic [15:0]  head_tag,
   input  logic [15:0]  head_source,
+  input  logic [15:0]  head_source_next,
   input  logic [13:0]  head_slot,
   input  logic [1:0]   ring_empty,
   input  logic [1:0]   waiting_due,
@@ -40,9 +41,12 @@
   output logic [15:0]  advance_delta,
   output logic [1:0]   pop,
 
-  // Read-ahead hold
+  // Read-ahead lines
   output logic         release_line_valid,
   output logic [6:0]   release_line,
+  input  logic [127:0] line_present,
+  input  logic [1:0]   fill_done_valid,
+  input  logic [13:0]  fill_done_line,
 
   // Data store
   input  logic [255:0] arrived,
@@ -116,22 +120,37 @@
     end
   end
 
-  // Register each head's arrival bit one cycle ahead to keep the 256-bit lookup out of the
-  // select loop. The flag sees a response one cycle after its last unit is written, which is
-  // safe because an arrival bit only sets until its slot is released.
+  // Register each head's present flag one cycle ahead to keep the 256-bit and 128-bit lookups
+  // out of the select loop. A demand slot takes its arrival bit and a read-ahead slot its line's
+  // flag. A line's entry leaves requested or stale one cycle after its fill-done event, so the
+  // lookup also takes the events of its own cycle. Either flag sees a response one cycle after
+  // its last unit is written, which is safe because neither clears while a slot waits on it.
   logic [1:0] arrived_ahead;
+  logic [6:0] line_next [2];
+  logic [1:0] line_done_next;
+
+  for (genvar r = 0; r < 2; r++) begin : line_lookup
+    assign line_next[r] = head_source_next[8*r +: 7];
+    assign line_done_next[r] = fill_done_valid[0] && (fill_done_line[6:0] == line_next[r])
+                            || fill_done_valid[1] && (fill_done_line[13:7] == line_next[r]);
+  end
 
   always_ff @(posedge clk) begin
     if (reset) begin
       arrived_ahead <= 2'b00;
     end
     else begin
-      arrived_ahead[0] <= arrived[{1'b0, head_pointer_next[0]}];
-      arrived_ahead[1] <= arrived[{1'b1, head_pointer_next[1]}];
+      arrived_ahead[0] <= head_source_next[7] ? line_present[line_next[0]] || line_done_next[0]
+                                              : arrived[{1'b0, head_pointer_next[0]}];
+      arrived_ahead[1] <= head_source_next[15] ? line_present[line_next[1]] || line_done_next[1]
+                                               : arrived[{1'b1, head_pointer_next[1]}];
     end
   end
 
-  // Due and present flags of both heads
+  // Due and present flags of both heads. A read-ahead head is missing until its line's flag sets,
+  // as a demand head is until its arrival bit sets. Its present register already holds the entry's
+  // state of this cycle, and the lookup's fill-done compare is on its own line unless the head is
+  // being popped, which only a present head can be.
   logic [1:0]  due;
   logic [1:0]  present;
   logic [1:0]  missing;
@@ -142,8 +161,8 @@
   for (genvar r = 0; r < 2; r++) begin : head
     assign gap[r] = head_gap[49*r +: 49];
     assign due[r] = head_valid[r] && (gap[r][48] || (gap[r][47:16] == 32'd0) && (gap[r][15:0] <= advance_delta));
-    assign present[r] = head_source[8*r + 7] || arrived_ahead[r];
-    assign missing[r] = !head_source[8*r + 7] && !arrived[{r[0], head_pointer[r]}];
+    assign present[r] = arrived_ahead[r];
+    assign missing[r] = head_source[8*r + 7] ? !arrived_ahead[r] && !line_done_next[r] : !arrived[{r[0], head_pointer[r]}];
     assign candidate[r] = due[r] && present[r];
     assign head_read_index[r] = head_source[8*r + 7] ? {1'b0, head_source[8*r +: 7]} : {r[0], head_slot[7*r +: 7]};
   end
diff -ru a/rtl/vtmp_rspq.sv b/rtl/vtmp_rspq.sv
--- a/rtl/vtmp_rspq.sv	2026-12-24 02:16:43.502648104 +0000
+++ b/rtl/vtmp_rspq.sv	2026-12-24 02:16:51.538792448 +0000
@@ -21,6 +21,7 @@
   output logic [95:0] head_stamp,
   output logic [15:0] head_tag,
   output logic [15:0] head_source,
+  output logic [15:0] head_source_next,
   output logic [13:0] head_slot,
   output logic [1:0]  ring_empty,
   input  logic        advance_valid,
@@ -324,6 +325,9 @@
     assign head_stamp[48*r +: 48] = head0_stamp;
     assign head_tag[8*r +: 8] = head0_tag;
     assign head_source[8*r +: 8] = head0_source;
+    assign head_source_next[8*r +: 8] = (ring_pop && head1_valid) ? head1_source
+                                      : (ring_pop || !head0_valid) ? stage_source
+                                      :                              head0_source;
     assign head_slot[7*r +: 7] = head0_slot;
   end
 
