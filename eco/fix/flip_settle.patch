--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -16,7 +16,7 @@
     input  logic [31:0] timeouts
 );
 
-    localparam logic [31:0] BLOCK_ID        = 32'h4958_0100;
+    localparam logic [31:0] BLOCK_ID        = 32'h4958_0101;
     localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0002_0000;
 
     localparam logic [6:0] INDEX_ID           = 7'h00;
--- a/rtl/sched_ctrl.sv
+++ b/rtl/sched_ctrl.sv
@@ -100,6 +100,10 @@
     localparam logic [3:0] RESET_QUIET    = 4'd15;
     localparam logic [3:0] WITHDRAW_QUIET = 4'd12;
 
+    // A fab reset before the batch's last command was accepted shows as a
+    // page-valid fall within four cycles of that acceptance.
+    localparam logic [3:0] SEND_QUIET = 4'd4;
+
     localparam logic [1:0] REQUEST_RESERVED = 2'b00;
     localparam logic [1:0] REQUEST_ADD      = 2'b01;
     localparam logic [1:0] REQUEST_DELETE   = 2'b10;
@@ -131,7 +135,8 @@
         COMMIT_SEND,
         COMMIT_FLIP,
         COMMIT_WITHDRAW,
-        COMMIT_REWRITE
+        COMMIT_REWRITE,
+        COMMIT_PREWRITE
     } state_t;
 
     state_t      state;
@@ -147,6 +152,7 @@
     logic        commit_timed_out;
     logic        idle_seen;
     logic        flip_taken;
+    logic        prewrite_start;
 
     logic        complete;
     logic [2:0]  complete_status;
@@ -231,6 +237,7 @@
                 end
                 DECODE: begin
                     delete_wait <= '0;
+                    quiet       <= '0;
                     case (request_kind)
                         REQUEST_RESERVED: begin
                             state <= IDLE;
@@ -266,7 +273,14 @@
                     state <= IDLE;
                 end
                 COMMIT_DRAIN: begin
-                    if (cmd_empty) begin
+                    // If a fab reset moved fab_page while the batch was sent,
+                    // the standby page is chosen again and rewritten before
+                    // COMMIT names it, so that the flip changes fab_page.
+                    quiet <= cmd_empty ? quiet + 4'd1 : 4'd0;
+                    if (cmd_empty && quiet == SEND_QUIET && rewrite_pending) begin
+                        standby <= !fab_select;
+                        state   <= COMMIT_PREWRITE;
+                    end else if (cmd_empty && quiet == SEND_QUIET) begin
                         state <= COMMIT_SEND;
                     end
                 end
@@ -284,10 +298,13 @@
                 COMMIT_FLIP: begin
                     quiet     <= '0;
                     idle_seen <= idle_seen || handshake_idle;
+                    // The acknowledge only ends the request. The page state
+                    // is read once the handshake has settled, because the
+                    // four synchronizers back from the fab side can resolve
+                    // a pulse left by a fab reset differently.
                     if (flip_taken) begin
                         flip_request <= 1'b0;
-                        standby      <= !flip_target;
-                        state        <= COMMIT_REWRITE;
+                        state        <= COMMIT_WITHDRAW;
                     end else if (watchdog == '0) begin
                         flip_request     <= 1'b0;
                         commit_timed_out <= 1'b1;
@@ -299,9 +316,12 @@
                 COMMIT_WITHDRAW: begin
                     quiet <= handshake_idle ? quiet + 4'd1 : 4'd0;
                     if (handshake_idle && quiet == WITHDRAW_QUIET) begin
+                        // A flip that a fab reset cleared before this read
+                        // completes with FLIP_TIMEOUT.
                         if (fab_select == flip_target) begin
-                            standby <= !flip_target;
-                            state   <= COMMIT_REWRITE;
+                            standby          <= !flip_target;
+                            commit_timed_out <= commit_timed_out || !fab_valid;
+                            state            <= COMMIT_REWRITE;
                         end else begin
                             state <= IDLE;
                         end
@@ -312,6 +332,12 @@
                         state <= IDLE;
                     end
                 end
+                COMMIT_PREWRITE: begin
+                    quiet <= '0;
+                    if (rewrite_done) begin
+                        state <= COMMIT_DRAIN;
+                    end
+                end
                 default: begin
                     state <= IDLE;
                 end
@@ -333,8 +359,10 @@
     assign engine_slot_a = both_found ? both_slot : row_slot;
     assign engine_slot_b = col_slot;
 
+    assign prewrite_start = state == COMMIT_DRAIN && cmd_empty && quiet == SEND_QUIET && rewrite_pending;
+
     assign rewrite_start = (state == IDLE && rewrite_pending)
-                        || flip_taken
+                        || prewrite_start
                         || (state == COMMIT_WITHDRAW && handshake_idle && quiet == WITHDRAW_QUIET
                             && fab_select == flip_target);
 
@@ -350,7 +378,7 @@
             valid_previous <= fab_valid;
             if (valid_previous && !fab_valid) begin
                 rewrite_pending <= 1'b1;
-            end else if (state == IDLE) begin
+            end else if (state == IDLE || prewrite_start) begin
                 rewrite_pending <= 1'b0;
             end
         end
@@ -466,7 +494,7 @@
                 cmd_push = delete_match;
             end
             COMMIT_DRAIN: begin
-                cmd_push   = cmd_empty;
+                cmd_push   = cmd_empty && quiet == SEND_QUIET && !rewrite_pending;
                 cmd_opcode = OPCODE_COMMIT;
             end
             default: begin
