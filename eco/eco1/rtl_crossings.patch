diff -ru a/rtl/vtmp_regs.sv b/rtl/vtmp_regs.sv
--- a/rtl/vtmp_regs.sv	2026-12-25 05:14:09.901961256 +0000
+++ b/rtl/vtmp_regs.sv	2026-12-25 05:15:26.900816081 +0000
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
