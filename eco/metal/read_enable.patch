--- a/rtl/isaba_xcs.sv
+++ b/rtl/isaba_xcs.sv
@@ -731,6 +731,7 @@
         .fab_clk      (fab_clk),
         .fab_rst_n    (fab_rst_sync_n),
         .multiframe   (fab_multiframe),
+        .multiframe_next (fab_mfp),
         .page_select  (fab_page_select),
         .page_valid   (fab_page_valid),
         .page_read    (fab_page_read)
--- a/rtl/page_flip.sv
+++ b/rtl/page_flip.sv
@@ -14,6 +14,7 @@
     input  logic fab_clk,
     input  logic fab_rst_n,
     input  logic multiframe,
+    input  logic multiframe_next,
     output logic page_select,
     output logic page_valid,
     output logic [1:0] page_read
@@ -23,8 +24,12 @@
     logic target_launch;
     logic handshake_idle;
     logic request_sync;
+    logic request_armed;
+    logic request_held;
     logic ack;
     logic flip_now;
+    logic ack_next;
+    logic flip_next;
     logic [1:0] read_wanted;
     logic [1:0] read_held;
 
@@ -67,8 +72,25 @@
         .q     (request_sync)
     );
 
+    // Third stage of the request
+    // The fab side flips only on a request that the synchronizer has held
+    // for one edge, so that the page read enables below can be registered
+    // one edge ahead of the flip from the synchronizer's output alone. The
+    // synchronizer's output, which the core sees as the echo, still ends
+    // the request at once, so that once the echo and acknowledge are low
+    // no flip can follow, even after a stopped fab clock.
+    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
+        if (!fab_rst_n) begin
+            request_armed <= 1'b0;
+        end else begin
+            request_armed <= request_sync;
+        end
+    end
+
+    assign request_held = request_sync & request_armed;
+
     // Flip at the multiframe slot
-    assign flip_now = multiframe & request_sync & ~ack;
+    assign flip_now = multiframe & request_held & ~ack;
 
     always_ff @(posedge fab_clk or negedge fab_rst_n) begin
         if (!fab_rst_n) begin
@@ -79,7 +101,7 @@
             page_select <= target_launch;
             page_valid  <= 1'b1;
             ack         <= 1'b1;
-        end else if (!request_sync) begin
+        end else if (!request_held) begin
             ack         <= 1'b0;
         end
     end
@@ -96,15 +118,28 @@
     assign read_wanted[0] = (page_valid & ~page_select) | flip_now;
     assign read_wanted[1] = (page_valid &  page_select) | flip_now;
 
-    // A fab reset clears the registers above between edges. The enable
-    // that was high at the last edge is held without reset until the next
-    // one, so that the reset does not move a macro pin between edges.
-    // This costs one more read after each fall.
+    // The flip condition one edge ahead, without the fab reset.
+    // multiframe_next is what fabric_read loads into multiframe at the next
+    // edge. The request is taken as held at the next edge if it is
+    // synchronized now, since the first stage cannot be read. A request that
+    // falls at that edge then costs one read of both pages, and no read is
+    // ever missed.
+    assign ack_next  = flip_now | (request_held & ack);
+    assign flip_next = multiframe_next & request_sync & ~ack_next;
+
+    // Each macro's enable is a register without reset, so that no reset
+    // and no stopped clock moves a macro pin between fab edges. It loads the
+    // enable of the cycle now ending, so that a page is read once more after
+    // its enable falls, as before, and both pages when a flip can take the
+    // next edge. Outside a flip cycle the next cycle's enable names the
+    // present page, which the first part already holds, and in a flip cycle
+    // the first part holds both pages. A fab reset only clears the enables
+    // at the next edge.
     always_ff @(posedge fab_clk) begin
-        read_held <= read_wanted;
+        read_held <= read_wanted | {2{flip_next}};
     end
 
-    assign page_read = read_wanted | read_held;
+    assign page_read = read_held;
 
     // ------------------------------------------------------------------------
     // Back to the core
