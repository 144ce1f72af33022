diff -ru a/rtl/vtmp.sv b/rtl/vtmp.sv
--- a/rtl/vtmp.sv
+++ b/rtl/vtmp.sv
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
diff -ru a/rtl/vtmp_data_store.sv b/rtl/vtmp_data_store.sv
--- a/rtl/vtmp_data_store.sv
+++ b/rtl/vtmp_data_store.sv
@@ -67,8 +67,9 @@
     logic                    enable;
     logic [7:0]              address;
 
-    // Write buffer
-    assign store_ready[m] = count != WRITE_BUFFER_DEPTH[COUNT_BITS-1:0];
+    // Write buffer. A full buffer takes a unit in a cycle in which it drains one, because the
+    // drain reads its entry before the edge that writes the new unit there.
+    assign store_ready[m] = (count != WRITE_BUFFER_DEPTH[COUNT_BITS-1:0]) || !read_request[m];
     assign drain[m] = (count != '0) && !read_request[m];
     assign drain_address[8*m +: 8] = entry_address[read_pointer];
 
diff -ru a/rtl/vtmp_ingress.sv b/rtl/vtmp_ingress.sv
--- a/rtl/vtmp_ingress.sv
+++ b/rtl/vtmp_ingress.sv
@@ -4,9 +4,10 @@
 // through two stages: the compare stage checks the stamp and compares the line
 // against the read-ahead windows; the decision stage takes the tail slot of its ring
 // and loads the header-build register, which pushes header and data units to the
-// framer. A read whose ring cannot take it goes back to its queue, so that the
-// other pseudo-channel keeps moving. A fill takes the header-build register only in
-// a cycle in which no request leaves the decision stage.
+// framer. A read whose ring cannot take it goes back to its queue. Reads of the other
+// pseudo-channel stay behind it for up to 15 cycles unless they are due, and writes
+// keep moving. A fill takes the header-build register only in a cycle in which no
+// request leaves the decision stage.
 module vtmp_ingress (
   input  logic         clk,
   input  logic         reset,
@@ -218,6 +219,8 @@
   logic [6:0]   decide_slot;
   logic         decide_accept;
   logic         decide_return;
+  logic [1:0]   queue_back;
+  logic [1:0]   order_hold;
 
   // Pseudo-channel queues of buffer indices, in acceptance order. Entries between the
   // leave and fetch pointers are in the compare or decision stage; a read sent back from
@@ -253,7 +256,7 @@
         if (queue_push[p]) begin
           queue_tail[p] <= queue_tail[p] + 4'd1;
         end
-        if (decide_return && (decide_pc == p[0])) begin
+        if (queue_back[p]) begin
           queue_fetch[p] <= queue_leave[p];
         end else if (queue_take[p]) begin
           queue_fetch[p] <= queue_fetch[p] + 4'd1;
@@ -347,12 +350,22 @@
   // had no credit for that beat: holding the decision stage would then hold every credit.
   logic second_behind;
   logic second_coming;
+  logic compare_back;
 
   assign second_behind = compare_valid && compare_second;
   assign second_coming = queue_pending[decide_pc] || (input_valid && expect_second_beat);
   assign decide_return = decide_valid && (decide_read ? !ring_ready_registered[decide_pc]
                                                       : decide_write_header && !second_behind && !second_coming);
 
+  // A read of the other queue in the compare stage goes back with a read that goes back, on the
+  // terms on which the fetch holds it (see the fetch)
+  assign compare_back = decide_read && compare_valid && compare_read && (compare_pc != decide_pc)
+                     && order_hold[decide_pc] && !waiting_due[compare_pc];
+
+  for (genvar p = 0; p < 2; p++) begin : g_back
+    assign queue_back[p] = decide_return && ((decide_pc == p[0]) || (compare_back && (compare_pc == p[0])));
+  end
+
   // Fetch. Each queue offers its oldest unfetched entry, and the input register offers its
   // beat when its queue has none. After a write's first beat only its own queue is served
   // until the second beat is fetched, so that nothing comes between them. A queue offers a
@@ -373,6 +386,37 @@
   logic [2:0] fetch_index;
   logic [111:0] fetch_hdr;
 
+  // Reads of the two queues pass in age order, also while the older waits for its ring, so that
+  // a stream whose lines alternate between the pseudo-channels slides its window in line order.
+  // Each queue counts the cycles in a row in which its head waits for its ring, and the count
+  // starts again when the head changes, so that every waiting read holds the other queue for up
+  // to 15 cycles and a full ring never stops the other pseudo-channel for longer.
+  // A read that is due is not held, because the advance credit waits for it while its ring is
+  // empty, and the older read's ring may need that advance to free a slot.
+  logic [1:0]      head_waits;
+  logic [1:0]      older_waits;
+  logic            input_waits;
+  logic [1:0][3:0] order_wait;
+
+  for (genvar p = 0; p < 2; p++) begin : g_order_wait
+    assign head_waits[p] = queue_pending[p] && head_read[p] && !ring_ready_registered[p];
+    assign order_hold[p] = order_wait[p] != 4'd15;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        order_wait[p] <= '0;
+      end else if (head_waits[p] && !queue_back[p]) begin
+        order_wait[p] <= order_wait[p] + {3'b0, order_hold[p]};
+      end else begin
+        order_wait[p] <= '0;
+      end
+    end
+
+    assign older_waits[p] = order_hold[!p] && head_waits[!p] && (p[0] ? first_older : !first_older) && !waiting_due[p];
+  end
+
+  assign input_waits = order_hold[!input_pc] && head_waits[!input_pc] && !waiting_due[input_pc];
+
   // Both queue heads read the buffer in parallel, so that the pick only steers the last mux
   for (genvar p = 0; p < 2; p++) begin : g_offer
     logic [3:0] unfetched;
@@ -383,25 +427,58 @@
     assign unfetched = queue_tail[p] - queue_fetch[p];
     assign second_present = (unfetched > 4'd1) || (input_valid && expect_second_beat && (input_pc == p[0]));
     assign lock_allows[p] = !lock_valid || (lock_pc == p[0]);
-    assign queue_offer[p] = queue_pending[p] && lock_allows[p] && (!head_read[p] || ring_ready_registered[p])
+    assign queue_offer[p] = queue_pending[p] && lock_allows[p]
+                         && (!head_read[p] || ring_ready_registered[p] && !older_waits[p])
                          && (head_read[p] || head_second[p] || second_present)
-                         && !(decide_return && (decide_pc == p[0]));
+                         && !queue_back[p];
   end
 
   assign input_offer = input_valid && !queue_pending[input_pc] && lock_allows[input_pc]
-                    && (!input_read || ring_ready_registered[input_pc])
-                    && !(decide_return && (decide_pc == input_pc));
+                    && (!input_read || ring_ready_registered[input_pc] && !input_waits)
+                    && !queue_back[input_pc];
+
+  // Age of the next cycle's heads, registered to keep the age matrix off the fetch path. A
+  // head that is fetched gives way to the next entry of its queue, and a beat pushed into an
+  // empty queue is younger than every entry held. For the cycle after requests go back, the
+  // head of the decision stage's queue counts as the older, which the order between
+  // pseudo-channels allows.
+  logic [1:0]       head_moved;
+  logic [1:0]       head_fresh;
+  logic [1:0]       pending_next;
+  logic [1:0]       next_held;
+  logic [1:0][2:0]  next_index;
+  logic [BUFFER_DEPTH-1:0] older_than_next_second;
+  logic             first_older_now;
+  logic             first_older_moved;
+  logic             second_older_moved;
+
+  for (genvar p = 0; p < 2; p++) begin : g_head_next
+    assign next_index[p] = queue_index[p][3'(queue_fetch[p][2:0] + 3'd1)];
+    assign next_held[p] = 4'(queue_tail[p] - queue_fetch[p]) > 4'd1;
+    assign head_moved[p] = queue_take[p] && queue_pending[p];
+    assign head_fresh[p] = !queue_back[p] && queue_push[p]
+                        && (head_moved[p] ? !next_held[p] : !queue_pending[p] && !queue_take[p]);
+    assign pending_next[p] = queue_back[p] || head_fresh[p]
+                          || (head_moved[p] ? next_held[p] : queue_pending[p]);
+  end
 
-  // Look the heads' age up a cycle late, to keep the age matrix off the fetch path. In the
-  // cycle after a head changes, the pick may then favour the younger head, which the order
-  // between pseudo-channels allows.
   assign second_head_older = entry_older[head_index[1]];
+  assign older_than_next_second = entry_older[next_index[1]];
+  assign first_older_now = second_head_older[head_index[0]];
+  assign first_older_moved = second_head_older[next_index[0]];
+  assign second_older_moved = older_than_next_second[head_index[0]];
 
   always_ff @(posedge clk) begin
     if (reset) begin
       first_older <= 1'b0;
     end else begin
-      first_older <= queue_pending[0] && queue_pending[1] && second_head_older[head_index[0]];
+      first_older <= pending_next[0] && pending_next[1]
+                  && (decide_return    ? !decide_pc
+                    : head_fresh[0]    ? 1'b0
+                    : head_fresh[1]    ? 1'b1
+                    : head_moved[0]    ? first_older_moved
+                    : head_moved[1]    ? second_older_moved
+                    :                    first_older_now);
     end
   end
   assign take_queue = |queue_offer;
@@ -436,14 +513,14 @@
     end
   end
 
-  // Compare stage register. A request behind a read that goes back to its queue goes back
-  // with it when it belongs to the same queue.
+  // Compare stage register. A request behind a request that goes back to its queue goes back
+  // with it when it belongs to the same queue, and a read behind a read also when it does not.
   always_ff @(posedge clk) begin
     if (reset) begin
       compare_valid <= 1'b0;
     end else if (compare_free) begin
       compare_valid <= fetch;
-    end else if (decide_return && (decide_pc == compare_pc)) begin
+    end else if (queue_back[compare_pc]) begin
       compare_valid <= 1'b0;
     end
   end
diff -ru a/rtl/vtmp_readahead.sv b/rtl/vtmp_readahead.sv
--- a/rtl/vtmp_readahead.sv
+++ b/rtl/vtmp_readahead.sv
@@ -7,7 +7,8 @@
 // that matches nothing takes over the least recently used window, and a write
 // invalidates its line wherever it is held. Once a window has slid, its empty
 // entries whose last hit has been released get fills, nearest line first and
-// windows in turn, one every four cycles.
+// windows in turn, one every five cycles. The base line waits while a read that
+// could take it is in the lookup stages.
 module vtmp_readahead #(
   parameter int STREAMS = 8
 ) (
@@ -33,6 +34,7 @@
 
   input  logic        release_line_valid,
   input  logic [6:0]  release_line,
+  output logic [127:0] line_present,
 
   output logic [31:0] hit_count
 );
@@ -123,10 +125,12 @@
   logic [STREAMS-1:0] window_any;
   logic [STREAMS-1:0][6:0] window_nearest_line;
   logic              fill_ready;
+  logic              read_in_lookup;
   logic [STREAMS-1:0] fill_window;
-  logic [1:0]        fill_wait;
+  logic [2:0]        fill_wait;
 
   assign next_base = 42'(prefix_add({7'b0, lookup_line}, 49'd0, 1'b1));
+  assign read_in_lookup = (lookup_valid && !lookup_write) || (decide_lookup && !decide_write);
   assign read_update = lookup_accept && decide_lookup && !decide_write && config_readahead_enable;
   assign write_update = lookup_accept && decide_lookup && decide_write;
 
@@ -140,6 +144,8 @@
     logic [41:0] base;
     logic [36:0] base_high_next;
     logic [LENGTH-1:0] eligible;
+    logic [LENGTH-1:0] at_base;
+    logic [LENGTH-1:0] ahead;
     logic [LENGTH-1:0] upper;
     logic [LENGTH-1:0] first_upper;
     logic [LENGTH-1:0] first_any;
@@ -195,21 +201,27 @@
     end
 
     // Nearest eligible line: entries from the rotate pointer up hold the lines
-    // nearest the base, then the entries below it
+    // nearest the base, then the entries below it. While a read is in the lookup
+    // stages the base line goes last, because that read would slide it out before a
+    // fill picked now could be taken.
+    assign ahead = eligible & ~(read_in_lookup ? at_base : '0);
+
     always_comb begin
       logic seen_upper;
       logic seen_any;
       seen_upper = 1'b0;
       seen_any = 1'b0;
       for (int e = 0; e < LENGTH; e++) begin
-        first_upper[e] = eligible[e] && upper[e] && !seen_upper;
-        seen_upper = seen_upper || (eligible[e] && upper[e]);
-        first_any[e] = eligible[e] && !seen_any;
-        seen_any = seen_any || eligible[e];
+        first_upper[e] = ahead[e] && upper[e] && !seen_upper;
+        seen_upper = seen_upper || (ahead[e] && upper[e]);
+        first_any[e] = ahead[e] && !seen_any;
+        seen_any = seen_any || ahead[e];
       end
     end
 
-    assign nearest = (|(eligible & upper)) ? first_upper : first_any;
+    assign nearest = (|(ahead & upper)) ? first_upper
+                   : (|ahead)           ? first_any
+                   :                      eligible & at_base;
     assign window_any[w] = |eligible;
 
     always_comb begin
@@ -246,9 +258,10 @@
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
@@ -260,6 +273,10 @@
       assign entry_eligible[LINE] = config_readahead_enable && window_filling[w]
                                  && (state == EMPTY) && (hold == 9'd0) && !hit_hold;
       assign eligible[e] = entry_eligible[LINE];
+      assign at_base[e] = 5'(e) == rotate;
+
+      // Release reads the line once no fill is outstanding on it
+      assign line_present[LINE] = (state != REQUESTED) && (state != STALE);
 
       // Fill done applies before an invalidation in the same cycle
       always_comb begin
@@ -487,15 +504,18 @@
     fill_window <= candidate_window;
   end
 
-  assign fill_valid = fill_ready && (fill_wait == 2'd0) && config_readahead_enable;
+  assign fill_valid = fill_ready && (fill_wait == 3'd0) && config_readahead_enable;
 
+  // Keep fills five cycles apart, one more than the read-ahead pair's port budget of a line every
+  // four cycles. At four, runs of read-ahead releases meet bursts of fill answers with no port
+  // cycle to spare, the write buffers stay full and the receive link loses cycles.
   always_ff @(posedge clk) begin
     if (reset) begin
       fill_wait <= '0;
     end else if (fill_taken) begin
-      fill_wait <= 2'd3;
-    end else if (fill_wait != 2'd0) begin
-      fill_wait <= fill_wait - 2'd1;
+      fill_wait <= 3'd4;
+    end else if (fill_wait != 3'd0) begin
+      fill_wait <= fill_wait - 3'd1;
     end
   end
 
diff -ru a/rtl/vtmp_regs.sv b/rtl/vtmp_regs.sv
--- a/rtl/vtmp_regs.sv
+++ b/rtl/vtmp_regs.sv
@@ -2,9 +2,11 @@
 // configuration and answers fabric-side registers with zero wait states. Two
 // four-phase request/acknowledge handshakes reach the core: one moves the whole
 // configuration, and an owed time load, into the core's copy, the other takes a
-// snapshot of the status counters (and, after a fabric reset, reads the core's copy
-// back). Data crosses unsynchronised and is only sampled while its handshake holds it
-// stable. After a core reset the core waits for a time load before it grants credits.
+// snapshot of the status counters and of the core's copy, which the fabric loads back
+// after its reset. Data crosses unsynchronised and is only sampled while its handshake
+// holds it stable, and a reset of either domain leaves the data that the other domain
+// may be sampling unchanged. After a core reset the core waits for a time load before
+// it grants credits.
 module vtmp_regs (
   input  logic        hclk,
   input  logic        fabric_reset,
@@ -77,6 +79,7 @@
   logic        configuration_needed;
   logic        configuration_valid;
   logic        transfer_capture;
+  logic        snapshot_capture_core;
   logic        time_waiting;
 
   logic        control_fabric;
@@ -91,40 +94,52 @@
   logic [31:0] snapshot_order_count;
   logic [31:0] snapshot_hit_count;
   logic [31:0] snapshot_withheld_count;
-
+  logic        snapshot_configuration_valid;
+  logic        snapshot_readahead_enable;
+  logic [5:0]  snapshot_pc_select;
+  logic [31:0] snapshot_rtt_budget;
+
+  // Both responders keep their request synchronisers and acknowledges through a core reset
+  // and capture only outside it. An acknowledge that the reset cleared would let the core
+  // capture a request again after a short reset, while the fabric may still be taking the
+  // snapshot on the old acknowledge.
   vtmp_sync transfer_request_sync (
     .clk   (clk),
-    .reset (reset),
+    .reset (1'b0),
     .d     (transfer_request),
     .q     (transfer_request_core)
   );
 
   vtmp_sync snapshot_request_sync (
     .clk   (clk),
-    .reset (reset),
+    .reset (1'b0),
     .d     (snapshot_request),
     .q     (snapshot_request_core)
   );
 
-  assign transfer_capture = transfer_request_core && !transfer_acknowledge;
+  assign transfer_capture = transfer_request_core && !transfer_acknowledge && !reset;
 
   always_ff @(posedge clk) begin
-    if (reset) begin
+    if (transfer_capture) begin
+      transfer_acknowledge <= 1'b1;
+    end else if (!transfer_request_core) begin
       transfer_acknowledge <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
       configuration_needed <= 1'b1;
       configuration_valid <= 1'b0;
       config_readahead_enable <= CONTROL_RESET;
       config_pc_select <= PC_SELECT_RESET;
       config_rtt_budget <= RTT_BUDGET_RESET;
     end else if (transfer_capture) begin
-      transfer_acknowledge <= 1'b1;
       configuration_needed <= 1'b0;
       configuration_valid <= 1'b1;
       config_readahead_enable <= control_fabric;
       config_pc_select <= pc_select_fabric;
       config_rtt_budget <= rtt_budget_fabric;
-    end else if (!transfer_request_core) begin
-      transfer_acknowledge <= 1'b0;
     end
   end
 
@@ -150,24 +165,29 @@
 
   assign config_valid = configuration_valid && !time_waiting;
 
+  assign snapshot_capture_core = snapshot_request_core && !snapshot_acknowledge && !reset;
+
   always_ff @(posedge clk) begin
-    if (reset) begin
-      snapshot_acknowledge <= 1'b0;
-    end else if (snapshot_request_core && !snapshot_acknowledge) begin
+    if (snapshot_capture_core) begin
       snapshot_acknowledge <= 1'b1;
     end else if (!snapshot_request_core) begin
       snapshot_acknowledge <= 1'b0;
     end
   end
 
-  // Snapshot registers hold without reset, so a core reset never changes them under a fabric read
+  // Snapshot registers hold without reset, so a core reset never changes them under a fabric read.
+  // The reload after a fabric reset takes the core's copy from them.
   always_ff @(posedge clk) begin
-    if (snapshot_request_core && !snapshot_acknowledge) begin
+    if (snapshot_capture_core) begin
       snapshot_now <= now;
       snapshot_late_count <= late_count;
       snapshot_order_count <= order_count;
       snapshot_hit_count <= hit_count;
       snapshot_withheld_count <= withheld_count;
+      snapshot_configuration_valid <= configuration_valid;
+      snapshot_readahead_enable <= config_readahead_enable;
+      snapshot_pc_select <= config_pc_select;
+      snapshot_rtt_budget <= config_rtt_budget;
     end
   end
 
@@ -304,7 +324,7 @@
     end
   end
 
-  assign write_completes = configuration_write && ahb_readyout;
+  assign write_completes = configuration_write && ahb_readyout && !fabric_reset;
 
   always_ff @(posedge hclk) begin
     if (fabric_reset) begin
@@ -341,7 +361,10 @@
   logic       snapshot_start;
   logic       reload_start;
 
-  assign reload_start = reloading && (snapshot_state == CHANNEL_IDLE) && !core_in_reset;
+  // The reload waits for the transfer channel's guard too, so that the core has finished any
+  // capture of a transfer that the fabric reset cut off before the reload changes its words
+  assign reload_start = reloading && (snapshot_state == CHANNEL_IDLE) && (transfer_state == CHANNEL_IDLE)
+                     && !core_in_reset;
   assign snapshot_start = !reloading && (snapshot_state == CHANNEL_IDLE) && snapshot_read
                        && !snapshot_done && !error_second_cycle && !core_in_reset;
   assign snapshot_request = snapshot_state[0];
@@ -413,28 +436,38 @@
     end
   end
 
-  // Reload and fabric copy of the configuration
+  // Reload
   logic reload_acknowledged;
+  logic reload_abandoned;
+  logic reload_ends;
 
   assign reload_acknowledged = reloading && (snapshot_state == CHANNEL_REQUEST)
                             && snapshot_acknowledge_fabric && !core_in_reset;
+  assign reload_abandoned = reloading && core_in_reset && (snapshot_state != CHANNEL_GUARD)
+                         && (transfer_state == CHANNEL_IDLE);
+  assign reload_ends = reload_acknowledged || reload_abandoned;
 
   always_ff @(posedge hclk) begin
     if (fabric_reset) begin
       reloading <= 1'b1;
-      control_fabric <= CONTROL_RESET;
-      pc_select_fabric <= PC_SELECT_RESET;
-      rtt_budget_fabric <= RTT_BUDGET_RESET;
-    end else if (reloading) begin
-      if (reload_acknowledged) begin
-        reloading <= 1'b0;
-        if (configuration_valid) begin
-          control_fabric <= config_readahead_enable;
-          pc_select_fabric <= config_pc_select;
-          rtt_budget_fabric <= config_rtt_budget;
-        end
-      end else if (core_in_reset && (snapshot_state != CHANNEL_GUARD)) begin
-        reloading <= 1'b0;
+    end else if (reload_ends) begin
+      reloading <= 1'b0;
+    end
+  end
+
+  // The transfer words (the fabric copy, the time words and the owed load) hold without reset,
+  // because the core may still be capturing a transfer that the fabric reset cut off. They take
+  // the core's copy or their reset values when the reload ends, and no access reads them before.
+  always_ff @(posedge hclk) begin
+    if (reload_ends) begin
+      if (reload_acknowledged && snapshot_configuration_valid) begin
+        control_fabric <= snapshot_readahead_enable;
+        pc_select_fabric <= snapshot_pc_select;
+        rtt_budget_fabric <= snapshot_rtt_budget;
+      end else begin
+        control_fabric <= CONTROL_RESET;
+        pc_select_fabric <= PC_SELECT_RESET;
+        rtt_budget_fabric <= RTT_BUDGET_RESET;
       end
     end else if (write_completes) begin
       case (data_phase_offset)
@@ -446,9 +479,9 @@
     end
   end
 
-  // Time to load, kept on the fabric side only and not reloaded after a fabric reset
+  // Time to load, kept on the fabric side only and cleared, not reloaded, after a fabric reset
   always_ff @(posedge hclk) begin
-    if (fabric_reset) begin
+    if (reload_ends) begin
       time_low_fabric <= '0;
       time_high_fabric <= '0;
     end else if (write_completes && (data_phase_offset == OFFSET_TIME_LO)) begin
@@ -461,7 +494,7 @@
   // An owed time load rides on every transfer until one completes. TIME_HI writes wait while
   // a transfer is in flight, so the flag holds still while the core may sample it.
   always_ff @(posedge hclk) begin
-    if (fabric_reset) begin
+    if (reload_ends) begin
       time_load_owed <= 1'b0;
     end else if (write_completes && (data_phase_offset == OFFSET_TIME_HI)) begin
       time_load_owed <= 1'b1;
diff -ru a/rtl/vtmp_release.sv b/rtl/vtmp_release.sv
--- a/rtl/vtmp_release.sv
+++ b/rtl/vtmp_release.sv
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
--- a/rtl/vtmp_rspq.sv
+++ b/rtl/vtmp_rspq.sv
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
 
