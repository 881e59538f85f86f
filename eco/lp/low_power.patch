--- a/rtl/isaba_xcs.sv
+++ b/rtl/isaba_xcs.sv
@@ -197,6 +197,7 @@
     logic [95:0] page0_read_data;
     logic [95:0] page1_read_data;
     logic        fab_parity_error;
+    logic [1:0]  fab_page_read;
 
     logic [31:0] core_flip_timeout;
     logic [31:0] core_status;
@@ -267,6 +268,7 @@
     sched_ctrl u_sched_ctrl (
         .clk             (core_clk),
         .rst_n           (core_rst_sync_n),
+        .scan_en         (scan_en),
         .accept          (queue_accept),
         .pop             (queue_pop),
         .head_valid      (head_valid),
@@ -519,6 +521,7 @@
     sram_1p_256x64 u_map_sel (
         .clk    (core_clk),
         .hold   (core_hold),
+        .test_enable (scan_en),
         .enable (map_enable),
         .write  (map_write),
         .addr   (map_addr),
@@ -530,6 +533,7 @@
     sram_1p_256x16 u_map_vld (
         .clk    (core_clk),
         .hold   (core_hold),
+        .test_enable (scan_en),
         .enable (map_enable),
         .write  (map_write),
         .addr   (map_addr),
@@ -541,6 +545,7 @@
     sram_1p_64x64 u_row_map (
         .clk    (core_clk),
         .hold   (core_hold),
+        .test_enable (scan_en),
         .enable (row_enable),
         .write  (row_write),
         .addr   (row_addr),
@@ -552,6 +557,7 @@
     sram_1p_64x64 u_col_map (
         .clk    (core_clk),
         .hold   (core_hold),
+        .test_enable (scan_en),
         .enable (col_enable),
         .write  (col_write),
         .addr   (col_addr),
@@ -616,7 +622,9 @@
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[31:0]),
         .write_mask   (page_write_mask[31:0]),
+        .test_enable  (scan_en),
         .read_clk     (fab_clk),
+        .read_enable  (fab_page_read[0]),
         .read_addr    (fab_read_addr),
         .read_data    (page0_read_data[31:0])
     );
@@ -628,7 +636,9 @@
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[63:32]),
         .write_mask   (page_write_mask[63:32]),
+        .test_enable  (scan_en),
         .read_clk     (fab_clk),
+        .read_enable  (fab_page_read[0]),
         .read_addr    (fab_read_addr),
         .read_data    (page0_read_data[63:32])
     );
@@ -640,7 +650,9 @@
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[95:64]),
         .write_mask   (page_write_mask[95:64]),
+        .test_enable  (scan_en),
         .read_clk     (fab_clk),
+        .read_enable  (fab_page_read[0]),
         .read_addr    (fab_read_addr),
         .read_data    (page0_read_data[95:64])
     );
@@ -652,7 +664,9 @@
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[31:0]),
         .write_mask   (page_write_mask[31:0]),
+        .test_enable  (scan_en),
         .read_clk     (fab_clk),
+        .read_enable  (fab_page_read[1]),
         .read_addr    (fab_read_addr),
         .read_data    (page1_read_data[31:0])
     );
@@ -664,7 +678,9 @@
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[63:32]),
         .write_mask   (page_write_mask[63:32]),
+        .test_enable  (scan_en),
         .read_clk     (fab_clk),
+        .read_enable  (fab_page_read[1]),
         .read_addr    (fab_read_addr),
         .read_data    (page1_read_data[63:32])
     );
@@ -676,7 +692,9 @@
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[95:64]),
         .write_mask   (page_write_mask[95:64]),
+        .test_enable  (scan_en),
         .read_clk     (fab_clk),
+        .read_enable  (fab_page_read[1]),
         .read_addr    (fab_read_addr),
         .read_data    (page1_read_data[95:64])
     );
@@ -714,7 +732,8 @@
         .fab_rst_n    (fab_rst_sync_n),
         .multiframe   (fab_multiframe),
         .page_select  (fab_page_select),
-        .page_valid   (fab_page_valid)
+        .page_valid   (fab_page_valid),
+        .page_read    (fab_page_read)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/page_flip.sv
+++ b/rtl/page_flip.sv
@@ -15,7 +15,8 @@
     input  logic fab_rst_n,
     input  logic multiframe,
     output logic page_select,
-    output logic page_valid
+    output logic page_valid,
+    output logic [1:0] page_read
 );
 
     logic request_launch;
@@ -23,6 +24,9 @@
     logic handshake_idle;
     logic request_sync;
     logic ack;
+    logic flip_now;
+    logic [1:0] read_wanted;
+    logic [1:0] read_held;
 
     // ------------------------------------------------------------------------
     // Core side
@@ -64,12 +68,14 @@
     );
 
     // Flip at the multiframe slot
+    assign flip_now = multiframe & request_sync & ~ack;
+
     always_ff @(posedge fab_clk or negedge fab_rst_n) begin
         if (!fab_rst_n) begin
             page_select <= 1'b0;
             page_valid  <= 1'b0;
             ack         <= 1'b0;
-        end else if (multiframe && request_sync && !ack) begin
+        end else if (flip_now) begin
             page_select <= target_launch;
             page_valid  <= 1'b1;
             ack         <= 1'b1;
@@ -78,6 +84,28 @@
         end
     end
 
+    // Page read enables
+    // A page macro reads at the edge after its address register loads,
+    // and the map register selects its data one edge later with the page
+    // select that this same edge sets. The enable at that edge must
+    // therefore name the page selected after it: the present page once a
+    // flip has made it valid, and both pages in the one cycle in which a
+    // flip can take the edge, since the target comes from the core side.
+    // Before the first flip after a fab reset no word is used, and
+    // neither page reads.
+    assign read_wanted[0] = (page_valid & ~page_select) | flip_now;
+    assign read_wanted[1] = (page_valid &  page_select) | flip_now;
+
+    // A fab reset clears the registers above between edges. The enable
+    // that was high at the last edge is held without reset until the next
+    // one, so that the reset does not move a macro pin between edges.
+    // This costs one more read after each fall.
+    always_ff @(posedge fab_clk) begin
+        read_held <= read_wanted;
+    end
+
+    assign page_read = read_wanted | read_held;
+
     // ------------------------------------------------------------------------
     // Back to the core
     // ------------------------------------------------------------------------
--- a/rtl/sched_ctrl.sv
+++ b/rtl/sched_ctrl.sv
@@ -5,6 +5,7 @@
 module sched_ctrl (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
 
     // request queue
     output logic        accept,
@@ -153,6 +154,12 @@
     logic        idle_seen;
     logic        flip_taken;
     logic        prewrite_start;
+    logic        watchdog_load;
+    logic        watchdog_count;
+    logic        request_clk;
+    logic        watchdog_clk;
+    logic        done_clk;
+    logic        counter_clk;
 
     logic        complete;
     logic [2:0]  complete_status;
@@ -191,7 +198,6 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             state            <= RESET_WAIT;
-            request          <= '0;
             init_slot        <= '0;
             quiet            <= '0;
             accept           <= 1'b0;
@@ -199,7 +205,6 @@
             delete_wait      <= '0;
             flip_request     <= 1'b0;
             flip_target      <= 1'b0;
-            watchdog         <= '0;
             commit_timed_out <= 1'b0;
             idle_seen        <= 1'b0;
         end else begin
@@ -226,7 +231,6 @@
                         standby <= !fab_select;
                         state   <= REWRITE;
                     end else if (head_valid && cmd_room) begin
-                        request <= head_word;
                         state   <= DECODE;
                     end
                 end
@@ -289,7 +293,6 @@
                     if (cmd_empty) begin
                         flip_request     <= 1'b1;
                         flip_target      <= standby;
-                        watchdog         <= flip_timeout;
                         commit_timed_out <= 1'b0;
                         idle_seen        <= 1'b0;
                         state            <= COMMIT_FLIP;
@@ -309,8 +312,6 @@
                         flip_request     <= 1'b0;
                         commit_timed_out <= 1'b1;
                         state            <= COMMIT_WITHDRAW;
-                    end else begin
-                        watchdog <= watchdog - 32'd1;
                     end
                 end
                 COMMIT_WITHDRAW: begin
@@ -350,6 +351,48 @@
     // stopped.
     assign flip_taken = state == COMMIT_FLIP && idle_seen && flip_ack;
 
+    // ------------------------------------------------------------------------
+    // Request and watchdog registers
+    // ------------------------------------------------------------------------
+
+    // Each group loads only on its enable, and runs behind a clock gate on
+    // the same enable. The enable stays in the registers' own logic, so a
+    // gate held open changes no value.
+    assign watchdog_load  = state == COMMIT_SEND && cmd_empty;
+    assign watchdog_count = state == COMMIT_FLIP && !flip_taken && watchdog != '0;
+
+    clock_gate u_request_gate (
+        .clk         (clk),
+        .enable      (pop),
+        .test_enable (scan_en),
+        .gated_clk   (request_clk)
+    );
+
+    always_ff @(posedge request_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            request <= '0;
+        end else if (pop) begin
+            request <= head_word;
+        end
+    end
+
+    clock_gate u_watchdog_gate (
+        .clk         (clk),
+        .enable      (watchdog_load | watchdog_count),
+        .test_enable (scan_en),
+        .gated_clk   (watchdog_clk)
+    );
+
+    always_ff @(posedge watchdog_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            watchdog <= '0;
+        end else if (watchdog_load) begin
+            watchdog <= flip_timeout;
+        end else if (watchdog_count) begin
+            watchdog <= watchdog - 32'd1;
+        end
+    end
+
     assign pop = state == IDLE && !rewrite_pending && head_valid && cmd_room;
 
     assign search_start = state == DECODE && request_kind == REQUEST_ADD && !add_out_of_range;
@@ -557,21 +600,34 @@
         endcase
     end
 
+    // The valid strobe runs on the free clock, so that it always clears;
+    // the fields load behind a clock gate on the completion.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            req_done_valid  <= 1'b0;
+            req_done_valid <= 1'b0;
+        end else begin
+            req_done_valid <= complete;
+        end
+    end
+
+    clock_gate u_done_gate (
+        .clk         (clk),
+        .enable      (complete),
+        .test_enable (scan_en),
+        .gated_clk   (done_clk)
+    );
+
+    always_ff @(posedge done_clk or negedge rst_n) begin
+        if (!rst_n) begin
             req_done_tag    <= '0;
             req_done_status <= '0;
             req_done_slot   <= '0;
             req_done_alt    <= '0;
-        end else begin
-            req_done_valid <= complete;
-            if (complete) begin
-                req_done_tag    <= request[5:0];
-                req_done_status <= complete_status;
-                req_done_slot   <= complete_slot;
-                req_done_alt    <= complete_alt;
-            end
+        end else if (complete) begin
+            req_done_tag    <= request[5:0];
+            req_done_status <= complete_status;
+            req_done_slot   <= complete_slot;
+            req_done_alt    <= complete_alt;
         end
     end
 
@@ -580,8 +636,15 @@
     // ------------------------------------------------------------------------
 
     // Counted from the registered completion, where only a recoloring add
-    // has an alternate slot.
-    always_ff @(posedge clk or negedge rst_n) begin
+    // has an alternate slot. The counters run behind a clock gate on it.
+    clock_gate u_counter_gate (
+        .clk         (clk),
+        .enable      (req_done_valid),
+        .test_enable (scan_en),
+        .gated_clk   (counter_clk)
+    );
+
+    always_ff @(posedge counter_clk or negedge rst_n) begin
         if (!rst_n) begin
             requests <= '0;
             recolors <= '0;
--- a/rtl/sram_1p_256x16.sv
+++ b/rtl/sram_1p_256x16.sv
@@ -5,6 +5,7 @@
 module sram_1p_256x16 (
     input  logic        clk,
     input  logic        hold,
+    input  logic        test_enable,
     input  logic        enable,
     input  logic        write,
     input  logic [7:0]  addr,
@@ -16,22 +17,53 @@
     logic        macro_enable;
     logic        macro_write;
     logic        macro_read;
+    logic        read_issued;
+    logic        address_clk;
+    logic        data_clk;
+    logic        capture_clk;
     logic [7:0]  macro_addr;
     logic [15:0] macro_wdata;
     logic [15:0] macro_wmask;
     logic [15:0] macro_rdata;
 
-    // Macro inputs
+    // Macro strobes
     // These flip-flops have no asynchronous reset, so a reset assertion
     // cannot change a macro pin between clock edges. hold clears the
-    // strobes at the next edge instead.
+    // strobes at the next edge instead. They run on the free clock, so a
+    // strobe always clears, whatever the clock gates below do.
     always_ff @(posedge clk) begin
         macro_enable <= enable & ~hold;
         macro_write  <= enable & write & ~hold;
         macro_read   <= enable & ~write & ~hold;
-        macro_addr   <= addr;
-        macro_wdata  <= wdata;
-        macro_wmask  <= wmask;
+        read_issued  <= macro_read;
+    end
+
+    // Macro address and write data
+    // The macro reads its address only with its enable high and its data
+    // and mask only on a write, so these registers load only then, each
+    // group behind its own clock gate. A gate held open would load them
+    // on every edge, as the fixed stepping does, which the macro ignores.
+    clock_gate u_address_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (address_clk)
+    );
+
+    clock_gate u_data_gate (
+        .clk         (clk),
+        .enable      (enable & write),
+        .test_enable (test_enable),
+        .gated_clk   (data_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
+        macro_addr <= addr;
+    end
+
+    always_ff @(posedge data_clk) begin
+        macro_wdata <= wdata;
+        macro_wmask <= wmask;
     end
 
     RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
@@ -55,7 +87,17 @@
     );
 
     // Read capture at the macro pins
-    always_ff @(posedge clk) begin
+    // The macro's output changes only on a read (a write leaves it as it
+    // was), so the capture register loads only in the cycle after a read
+    // and holds what the last read gave, as the macro's output does.
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (read_issued),
+        .test_enable (test_enable),
+        .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
         rdata <= macro_rdata;
     end
 
--- a/rtl/sram_1p_256x64.sv
+++ b/rtl/sram_1p_256x64.sv
@@ -5,6 +5,7 @@
 module sram_1p_256x64 (
     input  logic        clk,
     input  logic        hold,
+    input  logic        test_enable,
     input  logic        enable,
     input  logic        write,
     input  logic [7:0]  addr,
@@ -16,22 +17,53 @@
     logic        macro_enable;
     logic        macro_write;
     logic        macro_read;
+    logic        read_issued;
+    logic        address_clk;
+    logic        data_clk;
+    logic        capture_clk;
     logic [7:0]  macro_addr;
     logic [63:0] macro_wdata;
     logic [63:0] macro_wmask;
     logic [63:0] macro_rdata;
 
-    // Macro inputs
+    // Macro strobes
     // These flip-flops have no asynchronous reset, so a reset assertion
     // cannot change a macro pin between clock edges. hold clears the
-    // strobes at the next edge instead.
+    // strobes at the next edge instead. They run on the free clock, so a
+    // strobe always clears, whatever the clock gates below do.
     always_ff @(posedge clk) begin
         macro_enable <= enable & ~hold;
         macro_write  <= enable & write & ~hold;
         macro_read   <= enable & ~write & ~hold;
-        macro_addr   <= addr;
-        macro_wdata  <= wdata;
-        macro_wmask  <= wmask;
+        read_issued  <= macro_read;
+    end
+
+    // Macro address and write data
+    // The macro reads its address only with its enable high and its data
+    // and mask only on a write, so these registers load only then, each
+    // group behind its own clock gate. A gate held open would load them
+    // on every edge, as the fixed stepping does, which the macro ignores.
+    clock_gate u_address_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (address_clk)
+    );
+
+    clock_gate u_data_gate (
+        .clk         (clk),
+        .enable      (enable & write),
+        .test_enable (test_enable),
+        .gated_clk   (data_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
+        macro_addr <= addr;
+    end
+
+    always_ff @(posedge data_clk) begin
+        macro_wdata <= wdata;
+        macro_wmask <= wmask;
     end
 
     RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
@@ -55,7 +87,17 @@
     );
 
     // Read capture at the macro pins
-    always_ff @(posedge clk) begin
+    // The macro's output changes only on a read (a write leaves it as it
+    // was), so the capture register loads only in the cycle after a read
+    // and holds what the last read gave, as the macro's output does.
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (read_issued),
+        .test_enable (test_enable),
+        .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
         rdata <= macro_rdata;
     end
 
--- a/rtl/sram_1p_64x64.sv
+++ b/rtl/sram_1p_64x64.sv
@@ -5,6 +5,7 @@
 module sram_1p_64x64 (
     input  logic        clk,
     input  logic        hold,
+    input  logic        test_enable,
     input  logic        enable,
     input  logic        write,
     input  logic [5:0]  addr,
@@ -16,22 +17,53 @@
     logic        macro_enable;
     logic        macro_write;
     logic        macro_read;
+    logic        read_issued;
+    logic        address_clk;
+    logic        data_clk;
+    logic        capture_clk;
     logic [5:0]  macro_addr;
     logic [63:0] macro_wdata;
     logic [63:0] macro_wmask;
     logic [63:0] macro_rdata;
 
-    // Macro inputs
+    // Macro strobes
     // These flip-flops have no asynchronous reset, so a reset assertion
     // cannot change a macro pin between clock edges. hold clears the
-    // strobes at the next edge instead.
+    // strobes at the next edge instead. They run on the free clock, so a
+    // strobe always clears, whatever the clock gates below do.
     always_ff @(posedge clk) begin
         macro_enable <= enable & ~hold;
         macro_write  <= enable & write & ~hold;
         macro_read   <= enable & ~write & ~hold;
-        macro_addr   <= addr;
-        macro_wdata  <= wdata;
-        macro_wmask  <= wmask;
+        read_issued  <= macro_read;
+    end
+
+    // Macro address and write data
+    // The macro reads its address only with its enable high and its data
+    // and mask only on a write, so these registers load only then, each
+    // group behind its own clock gate. A gate held open would load them
+    // on every edge, as the fixed stepping does, which the macro ignores.
+    clock_gate u_address_gate (
+        .clk         (clk),
+        .enable      (enable),
+        .test_enable (test_enable),
+        .gated_clk   (address_clk)
+    );
+
+    clock_gate u_data_gate (
+        .clk         (clk),
+        .enable      (enable & write),
+        .test_enable (test_enable),
+        .gated_clk   (data_clk)
+    );
+
+    always_ff @(posedge address_clk) begin
+        macro_addr <= addr;
+    end
+
+    always_ff @(posedge data_clk) begin
+        macro_wdata <= wdata;
+        macro_wmask <= wmask;
     end
 
     RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
@@ -55,7 +87,17 @@
     );
 
     // Read capture at the macro pins
-    always_ff @(posedge clk) begin
+    // The macro's output changes only on a read (a write leaves it as it
+    // was), so the capture register loads only in the cycle after a read
+    // and holds what the last read gave, as the macro's output does.
+    clock_gate u_capture_gate (
+        .clk         (clk),
+        .enable      (read_issued),
+        .test_enable (test_enable),
+        .gated_clk   (capture_clk)
+    );
+
+    always_ff @(posedge capture_clk) begin
         rdata <= macro_rdata;
     end
 
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -9,7 +9,9 @@
     input  logic [7:0]  write_addr,
     input  logic [31:0] write_data,
     input  logic [31:0] write_mask,
+    input  logic        test_enable,
     input  logic        read_clk,
+    input  logic        read_enable,
     input  logic [7:0]  read_addr,
     output logic [31:0] read_data
 );
@@ -18,18 +20,33 @@
     logic [7:0]  macro_addr;
     logic [31:0] macro_wdata;
     logic [31:0] macro_wmask;
+    logic        write_clk_gated;
 
     // Write port inputs
     // No asynchronous reset here, so the page survives a reset of either
     // domain. write_hold clears the strobe at the next edge instead.
+    // The strobe runs on the free clock, so that it always clears. The
+    // address, data and mask load only with a write, behind a clock gate;
+    // the macro reads them only with the strobe high.
     always_ff @(posedge write_clk) begin
         macro_write <= write_enable & ~write_hold;
+    end
+
+    clock_gate u_write_gate (
+        .clk         (write_clk),
+        .enable      (write_enable),
+        .test_enable (test_enable),
+        .gated_clk   (write_clk_gated)
+    );
+
+    always_ff @(posedge write_clk_gated) begin
         macro_addr  <= write_addr;
         macro_wdata <= write_data;
         macro_wmask <= write_mask;
     end
 
-    // Port B is read on every fab clock and never written
+    // Port B is never written. It reads only where read_enable asks, which
+    // the fab side raises for the page that its map register will select.
     RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
         .A_CLK       (write_clk),
         .A_MEN       (macro_write),
@@ -49,9 +66,9 @@
         .A_BIST_DIN  (32'd0),
         .A_BIST_BM   (32'd0),
         .B_CLK       (read_clk),
-        .B_MEN       (1'b1),
+        .B_MEN       (read_enable),
         .B_WEN       (1'b0),
-        .B_REN       (1'b1),
+        .B_REN       (read_enable),
         .B_ADDR      (read_addr),
         .B_DIN       (32'd0),
         .B_DLY       (1'b1),
