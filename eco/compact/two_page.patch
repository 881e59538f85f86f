--- a/rtl/fabric_read.sv
+++ b/rtl/fabric_read.sv
@@ -6,13 +6,10 @@
     input  logic        clk,
     input  logic        rst_n,
     input  logic [7:0]  fab_slot,
-    input  logic        fab_mfp,
     output logic [7:0]  read_addr,
-    output logic        multiframe,
     input  logic        page_select,
     input  logic        page_valid,
-    input  logic [95:0] page0_data,
-    input  logic [95:0] page1_data,
+    input  logic [95:0] page_data,
     output logic [95:0] fab_map,
     output logic        fab_page,
     output logic        parity_error
@@ -28,20 +25,14 @@
     logic [15:0] field_failed;
 
     // E1 slot register
-    // It drives the page macros' read address directly and carries no
-    // reset, so a fab reset never moves the read port between edges.
+    // It drives bits 7:0 of the page macros' read address directly and
+    // carries no reset, so a fab reset never moves the read port between
+    // edges. Bit 8, the page, comes from page_flip's register of the same
+    // edge.
     always_ff @(posedge clk) begin
         read_addr <= fab_slot;
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            multiframe <= 1'b0;
-        end else begin
-            multiframe <= fab_mfp;
-        end
-    end
-
     // E2 slot range
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -51,8 +42,11 @@
         end
     end
 
-    // Page mux and field parity
-    assign page_word = page_select ? page1_data : page0_data;
+    // Field parity
+    // Each macro holds both pages, and the fab side's page bit at E2 names
+    // the page that page_select holds after E2, so the word is the selected
+    // page's without a mux.
+    assign page_word = page_data;
 
     always_comb begin
         for (int field = 0; field < FIELDS; field++) begin
--- a/rtl/isaba_xcs.sv
+++ b/rtl/isaba_xcs.sv
@@ -144,9 +144,8 @@
     logic [15:0] page_field_mask;
     logic [15:0] page_valid;
     logic [63:0] page_select;
-    logic        page0_write;
-    logic        page1_write;
-    logic [7:0]  page_write_addr;
+    logic        page_write_strobe;
+    logic [8:0]  page_write_addr;
     logic [95:0] page_write_data;
     logic [95:0] page_write_mask;
 
@@ -190,14 +189,13 @@
     logic        flip_echo;
     logic        fab_select;
     logic        fab_valid;
-    logic        fab_multiframe;
     logic        fab_page_select;
     logic        fab_page_valid;
     logic [7:0]  fab_read_addr;
-    logic [95:0] page0_read_data;
-    logic [95:0] page1_read_data;
+    logic        fab_read_page;
+    logic [95:0] page_read_data;
     logic        fab_parity_error;
-    logic [1:0]  fab_page_read;
+    logic        fab_page_read;
 
     logic [31:0] core_flip_timeout;
     logic [31:0] core_status;
@@ -585,8 +583,7 @@
         .map_addr      (rewrite_map_addr),
         .select_rdata  (select_rdata),
         .valid_rdata   (valid_rdata),
-        .page0_write   (page0_write),
-        .page1_write   (page1_write),
+        .page_write    (page_write_strobe),
         .page_addr     (page_write_addr),
         .page_data     (page_write_data),
         .page_mask     (page_write_mask)
@@ -615,88 +612,48 @@
     // Page macros
     // ------------------------------------------------------------------------
 
-    sram_2p_256x32 u_page0_0 (
+    // Both pages of a map word are held in three two-page macros, with
+    // u_page_0 at the bottom of the word. Address bit 8 is the page.
+    sram_2p_512x32 u_page_0 (
         .write_clk    (core_clk),
         .write_hold   (core_hold),
-        .write_enable (page0_write),
+        .write_enable (page_write_strobe),
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[31:0]),
         .write_mask   (page_write_mask[31:0]),
         .test_enable  (scan_en),
         .read_clk     (fab_clk),
-        .read_enable  (fab_page_read[0]),
-        .read_addr    (fab_read_addr),
-        .read_data    (page0_read_data[31:0])
+        .read_enable  (fab_page_read),
+        .read_addr    ({fab_read_page, fab_read_addr}),
+        .read_data    (page_read_data[31:0])
     );
 
-    sram_2p_256x32 u_page0_1 (
+    sram_2p_512x32 u_page_1 (
         .write_clk    (core_clk),
         .write_hold   (core_hold),
-        .write_enable (page0_write),
+        .write_enable (page_write_strobe),
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[63:32]),
         .write_mask   (page_write_mask[63:32]),
         .test_enable  (scan_en),
         .read_clk     (fab_clk),
-        .read_enable  (fab_page_read[0]),
-        .read_addr    (fab_read_addr),
-        .read_data    (page0_read_data[63:32])
+        .read_enable  (fab_page_read),
+        .read_addr    ({fab_read_page, fab_read_addr}),
+        .read_data    (page_read_data[63:32])
     );
 
-    sram_2p_256x32 u_page0_2 (
+    sram_2p_512x32 u_page_2 (
         .write_clk    (core_clk),
         .write_hold   (core_hold),
-        .write_enable (page0_write),
+        .write_enable (page_write_strobe),
         .write_addr   (page_write_addr),
         .write_data   (page_write_data[95:64]),
         .write_mask   (page_write_mask[95:64]),
         .test_enable  (scan_en),
         .read_clk     (fab_clk),
-        .read_enable  (fab_page_read[0]),
-        .read_addr    (fab_read_addr),
-        .read_data    (page0_read_data[95:64])
-    );
-
-    sram_2p_256x32 u_page1_0 (
-        .write_clk    (core_clk),
-        .write_hold   (core_hold),
-        .write_enable (page1_write),
-        .write_addr   (page_write_addr),
-        .write_data   (page_write_data[31:0]),
-        .write_mask   (page_write_mask[31:0]),
-        .test_enable  (scan_en),
-        .read_clk     (fab_clk),
-        .read_enable  (fab_page_read[1]),
-        .read_addr    (fab_read_addr),
-        .read_data    (page1_read_data[31:0])
-    );
-
-    sram_2p_256x32 u_page1_1 (
-        .write_clk    (core_clk),
-        .write_hold   (core_hold),
-        .write_enable (page1_write),
-        .write_addr   (page_write_addr),
-        .write_data   (page_write_data[63:32]),
-        .write_mask   (page_write_mask[63:32]),
-        .test_enable  (scan_en),
-        .read_clk     (fab_clk),
-        .read_enable  (fab_page_read[1]),
-        .read_addr    (fab_read_addr),
-        .read_data    (page1_read_data[63:32])
-    );
-
-    sram_2p_256x32 u_page1_2 (
-        .write_clk    (core_clk),
-        .write_hold   (core_hold),
-        .write_enable (page1_write),
-        .write_addr   (page_write_addr),
-        .write_data   (page_write_data[95:64]),
-        .write_mask   (page_write_mask[95:64]),
-        .test_enable  (scan_en),
-        .read_clk     (fab_clk),
-        .read_enable  (fab_page_read[1]),
-        .read_addr    (fab_read_addr),
-        .read_data    (page1_read_data[95:64])
+        .read_enable  (fab_page_read),
+        .read_addr    ({fab_read_page, fab_read_addr}),
+        .read_data    (page_read_data[95:64])
     );
 
     // ------------------------------------------------------------------------
@@ -707,13 +664,10 @@
         .clk          (fab_clk),
         .rst_n        (fab_rst_sync_n),
         .fab_slot     (fab_slot),
-        .fab_mfp      (fab_mfp),
         .read_addr    (fab_read_addr),
-        .multiframe   (fab_multiframe),
         .page_select  (fab_page_select),
         .page_valid   (fab_page_valid),
-        .page0_data   (page0_read_data),
-        .page1_data   (page1_read_data),
+        .page_data    (page_read_data),
         .fab_map      (fab_map),
         .fab_page     (fab_page),
         .parity_error (fab_parity_error)
@@ -730,11 +684,11 @@
         .fab_valid    (fab_valid),
         .fab_clk      (fab_clk),
         .fab_rst_n    (fab_rst_sync_n),
-        .multiframe   (fab_multiframe),
         .multiframe_next (fab_mfp),
         .page_select  (fab_page_select),
         .page_valid   (fab_page_valid),
-        .page_read    (fab_page_read)
+        .page_read    (fab_page_read),
+        .read_page    (fab_read_page)
     );
 
     // ------------------------------------------------------------------------
--- a/rtl/page_flip.sv
+++ b/rtl/page_flip.sv
@@ -13,11 +13,11 @@
     output logic fab_valid,
     input  logic fab_clk,
     input  logic fab_rst_n,
-    input  logic multiframe,
     input  logic multiframe_next,
     output logic page_select,
     output logic page_valid,
-    output logic [1:0] page_read
+    output logic page_read,
+    output logic read_page
 );
 
     logic request_launch;
@@ -26,12 +26,14 @@
     logic request_sync;
     logic request_armed;
     logic request_held;
+    logic echo_sync;
+    logic due_sync;
     logic ack;
-    logic flip_now;
     logic ack_next;
     logic flip_next;
-    logic [1:0] read_wanted;
-    logic [1:0] read_held;
+    logic flip_due;
+    logic page_select_next;
+    logic page_valid_next;
 
     // ------------------------------------------------------------------------
     // Core side
@@ -53,8 +55,10 @@
 
     // Target launch
     // Deliberately without reset. A core reset withdraws the request
-    // asynchronously while the fab side may still flip for up to two fab
-    // cycles, and it must then load the target that was asked for.
+    // asynchronously while the fab side may still load the target into its
+    // read page register for up to two fab edges (three with a metastable
+    // first stage) and flip one edge later, and it must then load the
+    // target that was asked for.
     always_ff @(posedge core_clk) begin
         if (flip_request && !request_launch && handshake_idle) begin
             target_launch <= flip_target;
@@ -74,11 +78,8 @@
 
     // Third stage of the request
     // The fab side flips only on a request that the synchronizer has held
-    // for one edge, so that the page read enables below can be registered
-    // one edge ahead of the flip from the synchronizer's output alone. The
-    // synchronizer's output, which the core sees as the echo, still ends
-    // the request at once, so that once the echo and acknowledge are low
-    // no flip can follow, even after a stopped fab clock.
+    // for two edges, so that a request caught only in the first stage when
+    // fab_clk stops, and withdrawn meanwhile, cannot flip after the restart.
     always_ff @(posedge fab_clk or negedge fab_rst_n) begin
         if (!fab_rst_n) begin
             request_armed <= 1'b0;
@@ -89,16 +90,38 @@
 
     assign request_held = request_sync & request_armed;
 
-    // Flip at the multiframe slot
-    assign flip_now = multiframe & request_held & ~ack;
+    // Flip decision, one edge ahead of the flip
+    // Each page macro holds both pages, with the page as read address bit 8.
+    // At the edge E2 that reads slot S of the multiframe slot, that bit must
+    // already name the page that page_select holds after E2, so the flip
+    // is decided at E1 from registers alone and taken at E2 from flip_due.
+    // multiframe_next is fab_mfp, the marker of the slot that E1 loads.
+    // ack_next is the value that ack takes at the next edge. A flip that is
+    // due is taken even if request_sync falls at E1, and flip_due returns
+    // to the core with the echo, so that the core never sees the handshake
+    // idle while a flip is due, even with fab_clk stopped between E1 and E2.
+    assign ack_next  = flip_due | (request_held & ack);
+    assign flip_next = multiframe_next & request_held & ~ack_next;
 
     always_ff @(posedge fab_clk or negedge fab_rst_n) begin
         if (!fab_rst_n) begin
+            flip_due <= 1'b0;
+        end else begin
+            flip_due <= flip_next;
+        end
+    end
+
+    // Flip at E2
+    // The page select loads the page that the macros read at E2, which the
+    // read page register below took from the core's target at E1. The
+    // crossing from the core is therefore into read_page alone.
+    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
+        if (!fab_rst_n) begin
             page_select <= 1'b0;
             page_valid  <= 1'b0;
             ack         <= 1'b0;
-        end else if (flip_now) begin
-            page_select <= target_launch;
+        end else if (flip_due) begin
+            page_select <= read_page;
             page_valid  <= 1'b1;
             ack         <= 1'b1;
         end else if (!request_held) begin
@@ -106,41 +129,21 @@
         end
     end
 
-    // Page read enables
-    // A page macro reads at the edge after its address register loads,
-    // and the map register selects its data one edge later with the page
-    // select that this same edge sets. The enable at that edge must
-    // therefore name the page selected after it: the present page once a
-    // flip has made it valid, and both pages in the one cycle in which a
-    // flip can take the edge, since the target comes from the core side.
-    // Before the first flip after a fab reset no word is used, and
-    // neither page reads.
-    assign read_wanted[0] = (page_valid & ~page_select) | flip_now;
-    assign read_wanted[1] = (page_valid &  page_select) | flip_now;
-
-    // The flip condition one edge ahead, without the fab reset.
-    // multiframe_next is what fabric_read loads into multiframe at the next
-    // edge. The request is taken as held at the next edge if it is
-    // synchronized now, since the first stage cannot be read. A request that
-    // falls at that edge then costs one read of both pages, and no read is
-    // ever missed.
-    assign ack_next  = flip_now | (request_held & ack);
-    assign flip_next = multiframe_next & request_sync & ~ack_next;
-
-    // Each macro's enable is a register without reset, so that no reset
-    // and no stopped clock moves a macro pin between fab edges. It loads the
-    // enable of the cycle now ending, so that a page is read once more after
-    // its enable falls, as before, and both pages when a flip can take the
-    // next edge. Outside a flip cycle the next cycle's enable names the
-    // present page, which the first part already holds, and in a flip cycle
-    // the first part holds both pages. A fab reset only clears the enables
-    // at the next edge.
+    assign page_select_next = flip_due ? read_page : page_select;
+    assign page_valid_next  = flip_due | page_valid;
+
+    // Read page and read enable
+    // Registers without reset, so that no reset and no stopped clock moves
+    // a macro pin between fab edges. At each edge they take what the macros
+    // must read at the next edge: the page that page_select holds after
+    // that edge, which is the target where a flip is due, and a read
+    // wherever page_valid is set after it. A fab reset clears them at the
+    // next edge, and neither reads until the next flip.
     always_ff @(posedge fab_clk) begin
-        read_held <= read_wanted | {2{flip_next}};
+        read_page <= flip_next ? target_launch : page_select_next;
+        page_read <= page_valid_next | flip_next;
     end
 
-    assign page_read = read_held;
-
     // ------------------------------------------------------------------------
     // Back to the core
     // ------------------------------------------------------------------------
@@ -152,13 +155,24 @@
         .q     (flip_ack)
     );
 
+    // The echo is the synchronized request or a flip that is due, each
+    // through its own synchronizer and joined in the core domain
     sync_bit u_echo_sync (
         .clk   (core_clk),
         .rst_n (core_rst_n),
         .d     (request_sync),
-        .q     (flip_echo)
+        .q     (echo_sync)
+    );
+
+    sync_bit u_due_sync (
+        .clk   (core_clk),
+        .rst_n (core_rst_n),
+        .d     (flip_due),
+        .q     (due_sync)
     );
 
+    assign flip_echo = echo_sync | due_sync;
+
     sync_bit u_select_sync (
         .clk   (core_clk),
         .rst_n (core_rst_n),
--- a/rtl/page_writer.sv
+++ b/rtl/page_writer.sv
@@ -22,10 +22,9 @@
     input  logic [63:0] select_rdata,
     input  logic [15:0] valid_rdata,
 
-    // page macros
-    output logic        page0_write,
-    output logic        page1_write,
-    output logic [7:0]  page_addr,
+    // page macros, both pages in each: address bit 8 is the page
+    output logic        page_write,
+    output logic [8:0]  page_addr,
     output logic [95:0] page_data,
     output logic [95:0] page_mask
 );
@@ -43,6 +42,7 @@
     logic [15:0] word_valid;
     logic [63:0] word_select;
     logic [15:0] word_mask;
+    logic [7:0]  word_slot;
 
     // Rewrite reads, one slot per cycle
     always_ff @(posedge clk or negedge rst_n) begin
@@ -94,12 +94,12 @@
             word_valid  = valid_rdata;
             word_select = select_rdata;
             word_mask   = '1;
-            page_addr   = write_slot;
+            word_slot   = write_slot;
         end else begin
             word_valid  = valid;
             word_select = select;
             word_mask   = field_mask;
-            page_addr   = slot;
+            word_slot   = slot;
         end
     end
 
@@ -113,8 +113,11 @@
         end
     end
 
-    assign any_write   = rewrite_write || write;
-    assign page0_write = any_write && !standby;
-    assign page1_write = any_write && standby;
+    // The standby page is the top address bit. The wrappers load the
+    // address with the strobe, so the page is taken with the write as the
+    // separate strobes of the two pages' macros took it before.
+    assign any_write  = rewrite_write || write;
+    assign page_write = any_write;
+    assign page_addr  = {standby, word_slot};
 
 endmodule
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -1,87 +0,0 @@
-// ----------------------------------------------------------------------------
-// sram_2p_256x32.sv    Page macro, core-clock write, fab-clock read
-// ----------------------------------------------------------------------------
-
-module sram_2p_256x32 (
-    input  logic        write_clk,
-    input  logic        write_hold,
-    input  logic        write_enable,
-    input  logic [7:0]  write_addr,
-    input  logic [31:0] write_data,
-    input  logic [31:0] write_mask,
-    input  logic        test_enable,
-    input  logic        read_clk,
-    input  logic        read_enable,
-    input  logic [7:0]  read_addr,
-    output logic [31:0] read_data
-);
-
-    logic        macro_write;
-    logic [7:0]  macro_addr;
-    logic [31:0] macro_wdata;
-    logic [31:0] macro_wmask;
-    logic        write_clk_gated;
-
-    // Write port inputs
-    // No asynchronous reset here, so the page survives a reset of either
-    // domain. write_hold clears the strobe at the next edge instead.
-    // The strobe runs on the free clock, so that it always clears. The
-    // address, data and mask load only with a write, behind a clock gate;
-    // the macro reads them only with the strobe high.
-    always_ff @(posedge write_clk) begin
-        macro_write <= write_enable & ~write_hold;
-    end
-
-    clock_gate u_write_gate (
-        .clk         (write_clk),
-        .enable      (write_enable),
-        .test_enable (test_enable),
-        .gated_clk   (write_clk_gated)
-    );
-
-    always_ff @(posedge write_clk_gated) begin
-        macro_addr  <= write_addr;
-        macro_wdata <= write_data;
-        macro_wmask <= write_mask;
-    end
-
-    // Port B is never written. It reads only where read_enable asks, which
-    // the fab side raises for the page that its map register will select.
-    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
-        .A_CLK       (write_clk),
-        .A_MEN       (macro_write),
-        .A_WEN       (macro_write),
-        .A_REN       (1'b0),
-        .A_ADDR      (macro_addr),
-        .A_DIN       (macro_wdata),
-        .A_DLY       (1'b1),
-        .A_DOUT      (),
-        .A_BM        (macro_wmask),
-        .A_BIST_CLK  (1'b0),
-        .A_BIST_EN   (1'b0),
-        .A_BIST_MEN  (1'b0),
-        .A_BIST_WEN  (1'b0),
-        .A_BIST_REN  (1'b0),
-        .A_BIST_ADDR (8'd0),
-        .A_BIST_DIN  (32'd0),
-        .A_BIST_BM   (32'd0),
-        .B_CLK       (read_clk),
-        .B_MEN       (read_enable),
-        .B_WEN       (1'b0),
-        .B_REN       (read_enable),
-        .B_ADDR      (read_addr),
-        .B_DIN       (32'd0),
-        .B_DLY       (1'b1),
-        .B_DOUT      (read_data),
-        .B_BM        (32'd0),
-        .B_BIST_CLK  (1'b0),
-        .B_BIST_EN   (1'b0),
-        .B_BIST_MEN  (1'b0),
-        .B_BIST_WEN  (1'b0),
-        .B_BIST_REN  (1'b0),
-        .B_BIST_ADDR (8'd0),
-        .B_BIST_DIN  (32'd0),
-        .B_BIST_BM   (32'd0)
-    );
-
-endmodule
--- a/rtl/sram_2p_512x32.sv
+++ b/rtl/sram_2p_512x32.sv
@@ -0,0 +1,93 @@
+// ----------------------------------------------------------------------------
+// sram_2p_512x32.sv    Two-page macro, core-clock write, fab-clock read
+// ----------------------------------------------------------------------------
+
+module sram_2p_512x32 (
+    input  logic        write_clk,
+    input  logic        write_hold,
+    input  logic        write_enable,
+    input  logic [8:0]  write_addr,
+    input  logic [31:0] write_data,
+    input  logic [31:0] write_mask,
+    input  logic        test_enable,
+    input  logic        read_clk,
+    input  logic        read_enable,
+    input  logic [8:0]  read_addr,
+    output logic [31:0] read_data
+);
+
+    logic        macro_write;
+    logic [8:0]  macro_addr;
+    logic [31:0] macro_wdata;
+    logic [31:0] macro_wmask;
+    logic        write_clk_gated;
+
+    // Write port inputs
+    // No asynchronous reset here, so the page survives a reset of either
+    // domain. write_hold clears the strobe at the next edge instead.
+    // The strobe runs on the free clock, so that it always clears. The
+    // address, data and mask load only with a write, behind a clock gate;
+    // the macro reads them only with the strobe high.
+    always_ff @(posedge write_clk) begin
+        macro_write <= write_enable & ~write_hold;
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
+        macro_addr  <= write_addr;
+        macro_wdata <= write_data;
+        macro_wmask <= write_mask;
+    end
+
+    // Both pages of one third of the map word. Address bit 8 is the page
+    // and bits 7:0 the slot, on both ports. Port A writes the standby page
+    // and port B reads the page that the fab side's map register will
+    // select; both read address bits come from fab-side registers without
+    // reset.
+    //
+    // Port B is never written. It reads only where read_enable asks, which
+    // the fab side raises from the flip onward while a page is valid.
+    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
+        .A_CLK       (write_clk),
+        .A_MEN       (macro_write),
+        .A_WEN       (macro_write),
+        .A_REN       (1'b0),
+        .A_ADDR      (macro_addr),
+        .A_DIN       (macro_wdata),
+        .A_DLY       (1'b1),
+        .A_DOUT      (),
+        .A_BM        (macro_wmask),
+        .A_BIST_CLK  (1'b0),
+        .A_BIST_EN   (1'b0),
+        .A_BIST_MEN  (1'b0),
+        .A_BIST_WEN  (1'b0),
+        .A_BIST_REN  (1'b0),
+        .A_BIST_ADDR (9'd0),
+        .A_BIST_DIN  (32'd0),
+        .A_BIST_BM   (32'd0),
+        .B_CLK       (read_clk),
+        .B_MEN       (read_enable),
+        .B_WEN       (1'b0),
+        .B_REN       (read_enable),
+        .B_ADDR      (read_addr),
+        .B_DIN       (32'd0),
+        .B_DLY       (1'b1),
+        .B_DOUT      (read_data),
+        .B_BM        (32'd0),
+        .B_BIST_CLK  (1'b0),
+        .B_BIST_EN   (1'b0),
+        .B_BIST_MEN  (1'b0),
+        .B_BIST_WEN  (1'b0),
+        .B_BIST_REN  (1'b0),
+        .B_BIST_ADDR (9'd0),
+        .B_BIST_DIN  (32'd0),
+        .B_BIST_BM   (32'd0)
+    );
+
+endmodule
