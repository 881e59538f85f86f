--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -28,12 +28,16 @@
     logic        timeout_request_sync;
     logic        timeout_ack;
     logic        timeout_ack_sync;
+    logic        timeout_armed;
+    logic        timeout_hold;
     logic [31:0] timeout_launch;
 
     logic        status_request;
     logic        status_request_sync;
     logic        status_ack;
     logic        status_ack_sync;
+    logic [5:0]  status_wait;
+    logic        status_hold;
     logic [4:0]  status_launch;
     logic [31:0] requests_launch;
     logic [31:0] recolors_launch;
@@ -47,18 +51,38 @@
     // ------------------------------------------------------------------------
 
     // Ring launch
+    // The launch word has no reset. A ring reset withdraws the request at
+    // once, while the core's synchronizer can still show it for three core
+    // cycles, so the word must not change then. A launch waits while the
+    // acknowledge is high, and after a ring reset for one ring cycle beyond
+    // the release (timeout_armed), so the first word after the reset is
+    // loaded more than three ring cycles after the reset began.
+    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+        if (!ring_rst_n) begin
+            timeout_armed <= 1'b0;
+        end else begin
+            timeout_armed <= 1'b1;
+        end
+    end
+
+    assign timeout_hold = timeout_ack_sync | !timeout_armed;
+
     always_ff @(posedge ring_clk or negedge ring_rst_n) begin
         if (!ring_rst_n) begin
             timeout_request <= 1'b0;
-            timeout_launch  <= TIMEOUT_DEFAULT;
-        end else if (!timeout_request && !timeout_ack_sync) begin
+        end else if (!timeout_request && !timeout_hold) begin
             timeout_request <= 1'b1;
-            timeout_launch  <= ring_flip_timeout;
-        end else if (timeout_request && timeout_ack_sync) begin
+        end else if (timeout_request && timeout_hold) begin
             timeout_request <= 1'b0;
         end
     end
 
+    always_ff @(posedge ring_clk) begin
+        if (!timeout_request && !timeout_hold) begin
+            timeout_launch <= ring_flip_timeout;
+        end
+    end
+
     sync_bit u_timeout_request_sync (
         .clk   (core_clk),
         .rst_n (core_rst_n),
@@ -95,21 +119,38 @@
     assign status_bits = {core_status[5], core_status[3:0]};
 
     // Core launch
+    // The launch words have no reset. A core reset withdraws the request at
+    // once, while the ring's synchronizer can still show it for three ring
+    // cycles (120 ns), so the words must not change then. A launch waits
+    // while the acknowledge is high, and after a core reset until the 33rd
+    // core cycle after the release (status_wait), more than 34 core cycles
+    // after the reset began: 218 ns at 155.52 MHz, 247 ns at 137.5 MHz.
     always_ff @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
-            status_request  <= 1'b0;
-            status_launch   <= '0;
-            requests_launch <= '0;
-            recolors_launch <= '0;
-            timeouts_launch <= '0;
-        end else if (!status_request && !status_ack_sync) begin
-            status_request  <= 1'b1;
+            status_wait <= '0;
+        end else if (!status_wait[5]) begin
+            status_wait <= status_wait + 6'd1;
+        end
+    end
+
+    assign status_hold = status_ack_sync | !status_wait[5];
+
+    always_ff @(posedge core_clk or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            status_request <= 1'b0;
+        end else if (!status_request && !status_hold) begin
+            status_request <= 1'b1;
+        end else if (status_request && status_hold) begin
+            status_request <= 1'b0;
+        end
+    end
+
+    always_ff @(posedge core_clk) begin
+        if (!status_request && !status_hold) begin
             status_launch   <= status_bits;
             requests_launch <= core_requests;
             recolors_launch <= core_recolors;
             timeouts_launch <= core_timeouts;
-        end else if (status_request && status_ack_sync) begin
-            status_request  <= 1'b0;
         end
     end
 
