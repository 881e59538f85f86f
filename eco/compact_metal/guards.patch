--- a/rtl/isaba_xcs.sv
+++ b/rtl/isaba_xcs.sv
@@ -189,6 +189,7 @@
     logic        flip_echo;
     logic        fab_select;
     logic        fab_valid;
+    logic        fab_down;
     logic        fab_page_select;
     logic        fab_page_valid;
     logic [7:0]  fab_read_addr;
@@ -320,6 +321,7 @@
         .flip_echo       (flip_echo),
         .fab_select      (fab_select),
         .fab_valid       (fab_valid),
+        .fab_down        (fab_down),
         .flip_timeout    (core_flip_timeout),
         .req_done_valid  (req_done_valid),
         .req_done_tag    (req_done_tag),
@@ -688,7 +690,8 @@
         .page_select  (fab_page_select),
         .page_valid   (fab_page_valid),
         .page_read    (fab_page_read),
-        .read_page    (fab_read_page)
+        .read_page    (fab_read_page),
+        .fab_down     (fab_down)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/page_flip.sv
+++ b/rtl/page_flip.sv
@@ -17,7 +17,8 @@
     output logic page_select,
     output logic page_valid,
     output logic page_read,
-    output logic read_page
+    output logic read_page,
+    output logic fab_down
 );
 
     logic request_launch;
@@ -28,6 +29,8 @@
     logic request_held;
     logic echo_sync;
     logic due_sync;
+    logic fab_live;
+    logic live_sync;
     logic ack;
     logic ack_next;
     logic flip_next;
@@ -144,6 +147,17 @@
         page_read <= page_valid_next | flip_next;
     end
 
+    // Fab side running
+    // Set by the first fab_clk edge after the fab reset is released, by
+    // which edge read_page and page_read have been loaded again.
+    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
+        if (!fab_rst_n) begin
+            fab_live <= 1'b0;
+        end else begin
+            fab_live <= 1'b1;
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Back to the core
     // ------------------------------------------------------------------------
@@ -187,4 +201,13 @@
         .q     (fab_valid)
     );
 
+    sync_bit u_live_sync (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (fab_live),
+        .q     (live_sync)
+    );
+
+    assign fab_down = ~live_sync;
+
 endmodule
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -16,7 +16,7 @@
     input  logic [31:0] timeouts
 );
 
-    localparam logic [31:0] BLOCK_ID        = 32'h4958_0101;
+    localparam logic [31:0] BLOCK_ID        = 32'h4958_0201;
     localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0002_0000;
 
     localparam logic [6:0] INDEX_ID           = 7'h00;
--- a/rtl/sched_ctrl.sv
+++ b/rtl/sched_ctrl.sv
@@ -75,6 +75,7 @@
     input  logic        flip_echo,
     input  logic        fab_select,
     input  logic        fab_valid,
+    input  logic        fab_down,
     input  logic [31:0] flip_timeout,
 
     // completion
@@ -148,6 +149,7 @@
     logic [1:0]  delete_wait;
     logic        delete_match;
     logic        valid_previous;
+    logic        rewrite_go;
     logic        rewrite_pending;
     logic [31:0] watchdog;
     logic        commit_timed_out;
@@ -227,10 +229,10 @@
                     state  <= IDLE;
                 end
                 IDLE: begin
-                    if (rewrite_pending) begin
+                    if (rewrite_go) begin
                         standby <= !fab_select;
                         state   <= REWRITE;
-                    end else if (head_valid && cmd_room) begin
+                    end else if (!rewrite_pending && head_valid && cmd_room) begin
                         state   <= DECODE;
                     end
                 end
@@ -283,7 +285,9 @@
                     quiet <= cmd_empty ? quiet + 4'd1 : 4'd0;
                     if (cmd_empty && quiet == SEND_QUIET && rewrite_pending) begin
                         standby <= !fab_select;
-                        state   <= COMMIT_PREWRITE;
+                        if (!fab_down) begin
+                            state <= COMMIT_PREWRITE;
+                        end
                     end else if (cmd_empty && quiet == SEND_QUIET) begin
                         state <= COMMIT_SEND;
                     end
@@ -402,9 +406,15 @@
     assign engine_slot_a = both_found ? both_slot : row_slot;
     assign engine_slot_b = col_slot;
 
-    assign prewrite_start = state == COMMIT_DRAIN && cmd_empty && quiet == SEND_QUIET && rewrite_pending;
+    // Rewrite hold
+    // A rewrite after a page-valid fall waits while the fab side has shown
+    // no fab_clk edge since its reset, because until then the page macros'
+    // read port may still hold the old page and slot.
+    assign rewrite_go = rewrite_pending && !fab_down;
+
+    assign prewrite_start = state == COMMIT_DRAIN && cmd_empty && quiet == SEND_QUIET && rewrite_go;
 
-    assign rewrite_start = (state == IDLE && rewrite_pending)
+    assign rewrite_start = (state == IDLE && rewrite_go)
                         || prewrite_start
                         || (state == COMMIT_WITHDRAW && handshake_idle && quiet == WITHDRAW_QUIET
                             && fab_select == flip_target);
@@ -421,7 +431,7 @@
             valid_previous <= fab_valid;
             if (valid_previous && !fab_valid) begin
                 rewrite_pending <= 1'b1;
-            end else if (state == IDLE || prewrite_start) begin
+            end else if ((state == IDLE && !fab_down) || prewrite_start) begin
                 rewrite_pending <= 1'b0;
             end
         end
--- a/rtl/sram_2p_512x32.sv
+++ b/rtl/sram_2p_512x32.sv
@@ -53,6 +53,11 @@
     //
     // Port B is never written. It reads only where read_enable asks, which
     // the fab side raises from the flip onward while a page is valid.
+    //
+    // In scan shift port A takes its BIST inputs, whose clock and strobes
+    // are tied low, so the shifted strobe, address and data write no word.
+    // test_enable must change only while write_clk is low, since the macro
+    // then also selects the BIST clock.
     RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
         .A_CLK       (write_clk),
         .A_MEN       (macro_write),
@@ -64,7 +69,7 @@
         .A_DOUT      (),
         .A_BM        (macro_wmask),
         .A_BIST_CLK  (1'b0),
-        .A_BIST_EN   (1'b0),
+        .A_BIST_EN   (test_enable),
         .A_BIST_MEN  (1'b0),
         .A_BIST_WEN  (1'b0),
         .A_BIST_REN  (1'b0),
--- a/tb/tb_isaba_xcs.sv
+++ b/tb/tb_isaba_xcs.sv
@@ -1198,7 +1198,7 @@
 
     localparam int HISTORY = 128;
     localparam int READ_WINDOW = 72;
-    localparam bit [31:0] ID_VALUE = 32'h4958_0101;
+    localparam bit [31:0] ID_VALUE = 32'h4958_0201;
     localparam bit [31:0] FLIP_TIMEOUT_RESET = 32'h0002_0000;
 
     symbol_t ring_queue[$];
