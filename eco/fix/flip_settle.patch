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
--- a/tb/tb_isaba_xcs.sv
+++ b/tb/tb_isaba_xcs.sv
@@ -165,6 +165,15 @@
         C_RESET_FLIP_BOUNDARY,
         C_RESET_FLIP_MAP,
         C_RESET_FLIP_SWEEP,
+        C_STANDBY_OPPOSITE,
+        C_COMMIT_SETTLE,
+        C_COMMIT_WAIT,
+        C_BATCH_RESET_SWITCHES,
+        C_BATCH_RESET_FLIP,
+        C_BATCH_RESET_SWEEP,
+        C_ACK_EXPIRY_BEFORE,
+        C_ACK_EXPIRY_ON,
+        C_ACK_EXPIRY_AFTER,
         C_COUNT
     } check_t;
 
@@ -175,7 +184,9 @@
         "flip_no_command", "fab_reset_outputs", "ring_symbol", "ring_reset_outputs",
         "ring_read", "status_read", "counter_read", "timeout_applied",
         "timeout_cycle", "reset_phase", "progress_requests", "progress_commands", "progress_flip", "scan_out", "vectors",
-        "reset_flip_outcome", "reset_flip_standby", "reset_flip_boundary", "reset_flip_map", "reset_flip_sweep"
+        "reset_flip_outcome", "reset_flip_standby", "reset_flip_boundary", "reset_flip_map", "reset_flip_sweep",
+        "standby_opposite", "commit_settle", "commit_wait", "batch_reset_switches", "batch_reset_flip",
+        "batch_reset_sweep", "ack_expiry_before", "ack_expiry_on", "ack_expiry_after"
     };
 
     int unsigned fired[C_COUNT];
@@ -224,6 +235,17 @@
         longint done_cycle;
         bit [2:0] done_status;
         bit [7:0] done_slot;
+        realtime flip_edge;
+        realtime flip_edge_first;
+        realtime first_mfp_edge;
+        longint flip_core_cycle;
+        bit flip_changed;
+        realtime flip_reset_time;
+        bit unseen_flip;
+        longint batch_cycle;
+        longint offered_cycle;
+        bit standby_exempt;
+        bit named_opposite;
 
         function new();
             image = null;
@@ -241,6 +263,17 @@
             done_cycle = 0;
             done_status = '0;
             done_slot = '0;
+            flip_edge = 0.0;
+            flip_edge_first = 0.0;
+            first_mfp_edge = -1.0;
+            flip_core_cycle = 0;
+            flip_changed = 1'b0;
+            flip_reset_time = -1.0;
+            unseen_flip = 1'b0;
+            batch_cycle = 0;
+            offered_cycle = 0;
+            standby_exempt = 1'b0;
+            named_opposite = 1'b0;
         endfunction
     endclass
 
@@ -299,6 +332,19 @@
     longint fab_reset_cycle = -100000;
     bit rewrite_after_commit = 1'b0;
 
+    // fabric edges and resets that decide a COMMIT's outcome
+    realtime fab_rise_at[3] = '{0.0, 0.0, 0.0};
+    longint fab_rise_core[3] = '{0, 0, 0};
+    realtime mfp_flip_edge = -1.0;
+    realtime ambiguous_edge = 0.0;
+    longint ambiguous_core = 0;
+    longint fab_reset_assert_cycle = -100000;
+    longint last_command_cycle = -100000;
+    longint last_transfer_cycle = -100000;
+    bit commit_offered = 1'b0;
+    longint settle_least = 0;
+    longint wait_least = 0;
+
     // counters mirrored from completions
     int unsigned count_requests = 0;
     int unsigned count_recolors = 0;
@@ -614,6 +660,56 @@
                                           outstanding));
     endfunction
 
+    // A COMMIT met by a fabric reset (Isaba-XCS Interface Specification, sections 12.1 and 12.3). The
+    // acknowledge reaches the core 1 to 3 core periods after E2, the core reads the synchronized select
+    // and page-valid 19 to 27 cycles later, and those show the fabric side as it stood 1 to 3 periods
+    // before the read. A reset less than 17 periods after E2 therefore loses the flip, one more than 30
+    // periods after it comes after the read, and one between may give either outcome. A reset within
+    // two fabric cycles after E2 of a fab_mfp slot can clear a flip before fab_page shows it. A flip
+    // onto the page that fab_page already shows is known only from the map words, so its E2 lies
+    // between the first fab_mfp slot that the request could meet and the one where it was seen.
+    localparam real READ_FIRST = 17.0;
+    localparam real READ_LAST = 30.0;
+
+    function automatic void reset_commit_outcome(CommitRecord record);
+        real after;
+        bit flipped;
+        bit lost;
+        bit either;
+        flipped = record.flipped;
+        if (!flipped && req_done_status === STATUS_OK)
+            flipped = fabric_resolve_on_completion(record) != 0;
+        after = (record.flip_reset_time - record.flip_edge_first) / core_period;
+        lost = flipped ? record.flip_reset_time >= 0.0 && after < READ_FIRST : record.unseen_flip;
+        either = flipped && record.flip_reset_time >= 0.0 && !lost &&
+                 (record.flip_reset_time - record.flip_edge) / core_period <= READ_LAST;
+        if (req_done_status === STATUS_OK) begin
+            if (req_done_slot !== {7'd0, record.target})
+                fail(C_COMMIT_OUTCOME, $sformatf("commit OK across a fabric reset reports page %0d, target %0d",
+                                                 req_done_slot, record.target));
+            else if (!flipped)
+                fail(C_COMMIT_OUTCOME, "commit OK across a fabric reset, but the fabric never flipped to its target");
+            else if (lost)
+                fail(C_COMMIT_OUTCOME, $sformatf("commit OK, but a fabric reset %0.1f core periods after the flip edge %s",
+                                                 after, "cleared the flip before the core's read"));
+        end else if (req_done_status === STATUS_FLIP_TIMEOUT) begin
+            count_timeouts++;
+            timeouts_seen++;
+            if (!lost && !either && !timeouts_allowed)
+                fail(C_COMMIT_OUTCOME, "FLIP_TIMEOUT across a fabric reset that left the flip in place");
+            else if (!either && req_done_slot !== {7'd0, fab_page})
+                fail(C_COMMIT_OUTCOME, $sformatf("FLIP_TIMEOUT across a fabric reset reports page %0d, fab_page %0d",
+                                                 req_done_slot, fab_page));
+        end else begin
+            fail(C_COMMIT_OUTCOME, $sformatf("commit completed with status %0d", req_done_status));
+        end
+    endfunction
+
+    // An OK completion comes at least 277 cycles after the last core edge before E2: the acknowledge
+    // reaches the core on the second core edge after E2, the handshake then settles for 19 cycles or
+    // more (section 12.1), and the rewrite takes 256 cycles (Isaba-XCS Specification, section 5.1).
+    localparam int SETTLE_LEAST = 2 + 19 + 256;
+
     function automatic void complete_request();
         expected_done_t done;
         CommitRecord record;
@@ -667,11 +763,8 @@
             end else if (req_done_tag !== done.tag || req_done_alt !== 8'd255) begin
                 fail(C_COMMIT_OUTCOME, $sformatf("commit completion tag %0d alt %0d, expected tag %0d",
                                                  req_done_tag, req_done_alt, done.tag));
-            end else if (req_done_status === STATUS_OK && record.fab_reset_seen) begin
-                // A flip that a fabric reset cleared after its acknowledge still completes on its target.
-                if (req_done_slot !== {7'd0, record.target})
-                    fail(C_COMMIT_OUTCOME, $sformatf("commit OK across a fabric reset reports page %0d, target %0d",
-                                                     req_done_slot, record.target));
+            end else if (record.fab_reset_seen) begin
+                reset_commit_outcome(record);
             end else if (req_done_status === STATUS_OK) begin
                 if (!record.flipped && fabric_resolve_on_completion(record) == 0)
                     fail(C_COMMIT_OUTCOME, "commit completed OK but the fabric never changed page");
@@ -689,7 +782,8 @@
             end else begin
                 fail(C_COMMIT_OUTCOME, $sformatf("commit completed with status %0d", req_done_status));
             end
-            if (record.vector_valid) begin
+            // The model's vectors give the base's outcome of a COMMIT met by a fabric reset.
+            if (record.vector_valid && !record.fab_reset_seen) begin
                 fire(C_VECTORS);
                 if (req_done_slot !== record.vector_slot)
                     fail(C_VECTORS, $sformatf("commit completed on page %0d, the model on %0d", req_done_slot,
@@ -699,6 +793,21 @@
                 flips_seen++;
             if (record.flipped && !record.fab_reset_seen)
                 check_switches(record);
+
+            // settling wait, and the invariant of section 12.3
+            if (record.flipped && record.flip_changed && !record.fab_reset_seen && req_done_status === STATUS_OK) begin
+                fire(C_COMMIT_SETTLE);
+                if (settle_least == 0 || core_cycle - record.flip_core_cycle < settle_least)
+                    settle_least = core_cycle - record.flip_core_cycle;
+                if (core_cycle - record.flip_core_cycle < SETTLE_LEAST)
+                    fail(C_COMMIT_SETTLE, $sformatf("COMMIT completed %0d cycles after the core edge before its flip edge",
+                                                    core_cycle - record.flip_core_cycle));
+            end
+            if (record.flipped && !record.fab_reset_seen && !record.standby_exempt) begin
+                fire(C_STANDBY_OPPOSITE);
+                if (!record.flip_changed)
+                    fail(C_STANDBY_OPPOSITE, $sformatf("the flip to page %0d left fab_page unchanged", record.target));
+            end
             if (pending_flip == record)
                 pending_flip = null;
             core_active_page = req_done_slot[0];
@@ -715,8 +824,23 @@
             return;
         end
         expected = expected_commands.pop_front();
+        last_transfer_cycle = core_cycle;
+        commit_offered = 1'b0;
         if (expected.commit) begin
             record = commit_records[expected.commit_id];
+
+            // Once a COMMIT has completed and a rewrite after a page-valid fall has finished, the standby
+            // page is opposite fab_page. Only a fabric reset asserted less than four cycles before COMMIT
+            // went onto the link, on the edge before the cycle where it was first offered, escapes the
+            // check before COMMIT (section 12.2).
+            record.batch_cycle = last_command_cycle > record.accept_cycle ? last_command_cycle : record.accept_cycle;
+            record.standby_exempt = fab_reset_assert_cycle > record.offered_cycle - 6;
+            record.named_opposite = cmd_data[0] === !fab_page;
+            if (!record.standby_exempt) begin
+                fire(C_STANDBY_OPPOSITE);
+                if (!record.named_opposite)
+                    fail(C_STANDBY_OPPOSITE, $sformatf("COMMIT names page %0d, which fab_page shows", cmd_data[0]));
+            end
             fire(C_COMMIT_PAGE);
             if (cmd_data[31:1] !== 31'h5000_0000) begin
                 fail(C_COMMAND, $sformatf("command %08h where COMMIT was expected", cmd_data));
@@ -741,8 +865,10 @@
             record.command_time = $realtime;
             pending_flip = record;
             commits_sent++;
-        end else if (cmd_data !== expected.word) begin
-            fail(C_COMMAND, $sformatf("command %08h, expected %08h", cmd_data, expected.word));
+        end else begin
+            last_command_cycle = core_cycle;
+            if (cmd_data !== expected.word)
+                fail(C_COMMAND, $sformatf("command %08h, expected %08h", cmd_data, expected.word));
         end
         if (expected.word == CLEAR_ALL_COMMAND && flip_busy()) begin
             pending_flip.completed = 1'b1;
@@ -767,6 +893,7 @@
                                                      req_ready, req_done_valid, cmd_valid));
             core_release_cycle = core_cycle;
             core_init = 1'b1;
+            commit_offered = 1'b0;
             prev_cmd_valid = 1'b0;
             prev_room = 1'b0;
             request_idle = 0;
@@ -788,6 +915,18 @@
                 if (cmd_valid !== 1'b1 || cmd_data !== prev_cmd_data)
                     fail(C_COMMAND_STABLE, "command withdrawn or changed before it was accepted");
             end
+            // COMMIT no earlier than four cycles after the batch's last command (section 12.2)
+            if (cmd_valid === 1'b1 && cmd_data[31:29] == 3'b101 && !commit_offered) begin
+                commit_offered = 1'b1;
+                if (expected_commands.size() > 0 && expected_commands[0].commit)
+                    commit_records[expected_commands[0].commit_id].offered_cycle = core_cycle;
+                fire(C_COMMIT_WAIT);
+                if (wait_least == 0 || core_cycle - last_transfer_cycle < wait_least)
+                    wait_least = core_cycle - last_transfer_cycle;
+                if (core_cycle - last_transfer_cycle < 5)
+                    fail(C_COMMIT_WAIT, $sformatf("COMMIT offered %0d cycles after the last command's transfer",
+                                                  core_cycle - last_transfer_cycle));
+            end
             if (cmd_valid === 1'b1 && cmd_ready)
                 transfer_command();
             else if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1)
@@ -877,19 +1016,25 @@
     bit candidate_invalid = 1'b0;
     CommitRecord ambiguous_record = null;
 
-    function automatic void fabric_flip(CommitRecord record, bit check_boundary);
+    function automatic void fabric_flip(CommitRecord record, bit check_boundary, realtime moment, longint moment_core,
+                                        bit changed);
         fire(C_FLIP_NO_COMMAND);
         if (!record.command_sent || cmd_valid === 1'b1)
             fail(C_FLIP_NO_COMMAND, "page flip while a command of the batch is unsent");
         expect_valid = 1'b1;
         expect_image = record.image;
         record.flipped = 1'b1;
+        record.flip_edge = moment;
+        record.flip_edge_first = !changed && record.first_mfp_edge >= 0.0 ? record.first_mfp_edge : moment;
+        record.flip_core_cycle = moment_core;
+        record.flip_changed = changed;
+        record.flip_reset_time = -1.0;
         ambiguous = 1'b0;
     endfunction
 
     function automatic int fabric_resolve_on_completion(CommitRecord record);
         if (ambiguous && ambiguous_record == record && candidate_valid) begin
-            fabric_flip(record, 1'b0);
+            fabric_flip(record, 1'b0, ambiguous_edge, ambiguous_core, 1'b0);
             return 1;
         end
         return 0;
@@ -904,6 +1049,18 @@
         fab_cycle++;
         word = fab_map;
         page = fab_page;
+        for (int k = 2; k > 0; k--) begin
+            fab_rise_at[k] = fab_rise_at[k-1];
+            fab_rise_core[k] = fab_rise_core[k-1];
+        end
+        fab_rise_at[0] = $realtime;
+        fab_rise_core[0] = core_cycle;
+        if (launch_live[1] && launch_mfp[1]) begin
+            mfp_flip_edge = $realtime;
+            if (flip_busy() && fab_rst_n === 1'b1)
+                if (pending_flip.command_sent && pending_flip.first_mfp_edge < 0.0)
+                    pending_flip.first_mfp_edge = $realtime;
+        end
 
         if (fab_rst_n !== 1'b1) begin
             fire(C_FAB_RESET_OUTPUTS);
@@ -928,14 +1085,16 @@
                 if (!flip_requested(page))
                     fail(C_FLIP_BOUNDARY, "fab_page changed with no flip requested");
                 else
-                    fabric_flip(pending_flip, 1'b1);
+                    fabric_flip(pending_flip, 1'b1, fab_rise_at[2], fab_rise_core[2], 1'b1);
             end else if (launch_mfp[3] && !expect_valid && flip_requested(page)) begin
                 candidate = s < SLOTS ? pending_flip.image.words[s] : '0;
                 if (word === candidate && candidate != '0) begin
                     fire(C_FLIP_BOUNDARY);
-                    fabric_flip(pending_flip, 1'b1);
+                    fabric_flip(pending_flip, 1'b1, fab_rise_at[2], fab_rise_core[2], 1'b0);
                 end else if (word === '0 && candidate == '0) begin
                     ambiguous = 1'b1;
+                    ambiguous_edge = fab_rise_at[2];
+                    ambiguous_core = fab_rise_core[2];
                     candidate_valid = 1'b1;
                     candidate_invalid = 1'b1;
                     ambiguous_record = pending_flip;
@@ -954,7 +1113,7 @@
                     ambiguous = 1'b0;
                 end else if (!candidate_invalid) begin
                     fire(C_FLIP_BOUNDARY);
-                    fabric_flip(ambiguous_record, 1'b0);
+                    fabric_flip(ambiguous_record, 1'b0, ambiguous_edge, ambiguous_core, 1'b0);
                 end else if (!candidate_valid) begin
                     ambiguous = 1'b0;
                 end
@@ -1013,9 +1172,19 @@
         end
     end
 
-    // A fabric reset moves fab_page at once, before a fabric edge can see it.
+    // A fabric reset moves fab_page at once, before a fabric edge can see it. Its assertion against the
+    // flip of the COMMIT in flight also decides that COMMIT's outcome.
     always @(negedge fab_rst_n) begin
         fab_reset_cycle = core_cycle;
+        fab_reset_assert_cycle = core_cycle;
+        if (flip_busy()) begin
+            if (pending_flip.command_sent && mfp_flip_edge > pending_flip.command_time &&
+                $realtime - mfp_flip_edge < 2.0 * fab_period)
+                pending_flip.unseen_flip = 1'b1;
+            if (pending_flip.flipped && pending_flip.flip_reset_time < 0.0)
+                pending_flip.flip_reset_time = $realtime;
+            pending_flip.first_mfp_edge = -1.0;
+        end
     end
 
     // ========================================================================
@@ -1029,7 +1198,7 @@
 
     localparam int HISTORY = 128;
     localparam int READ_WINDOW = 72;
-    localparam bit [31:0] ID_VALUE = 32'h4958_0100;
+    localparam bit [31:0] ID_VALUE = 32'h4958_0101;
     localparam bit [31:0] FLIP_TIMEOUT_RESET = 32'h0002_0000;
 
     symbol_t ring_queue[$];
@@ -1555,8 +1724,8 @@
 
     // Fabric reset between the edge that takes the next flip (E2 of its fab_mfp slot) and the edge
     // that would show it on fab_page. The boundary is given only well after the COMMIT's transfer,
-    // so the fabric side surely holds the request. An acknowledge high for longer than one core_clk
-    // period has been taken, and the COMMIT must then complete with no further boundary.
+    // so the fabric side surely holds the request. The flip is lost, or taken again where the reset
+    // cleared the acknowledge before the core saw it.
     int flips_lost = 0;
     int flips_retaken = 0;
 
@@ -1586,9 +1755,6 @@
             flips_lost++;
         else
             flips_retaken++;
-        if (!record.completed && phase_ps > int'(core_period * 1000.0))
-            fail(C_COMMIT_OUTCOME, $sformatf("fabric reset %0d ps after the flip edge: the COMMIT waits for a boundary",
-                                             phase_ps));
         fabric_mfp_enable = boundaries;
     endtask
 
@@ -1694,6 +1860,9 @@
         enable(C_PROGRESS_FLIP);
         enable(C_SCAN_OUT);
         enable(C_VECTORS);
+        enable(C_STANDBY_OPPOSITE);
+        enable(C_COMMIT_SETTLE);
+        enable(C_COMMIT_WAIT);
         power_on(8);
         first_add_cycle = -1;
         run_vectors("tests/cases/workload.hex");
@@ -2543,10 +2712,13 @@
                            $sformatf("COMMIT status %0d page %0d, fab_page %0d", record.done_status, record.done_slot,
                                      fab_page)));
 
+        // A lost flip completes with FLIP_TIMEOUT naming page 0, one taken again with OK on its target.
         fire(C_RESET_FLIP_OUTCOME);
-        if (record.done_status != STATUS_OK || record.done_slot != {7'd0, record.target})
-            fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: COMMIT completed with status %0d page %0d, target %0d",
-                                                 reset_flip_case, record.done_status, record.done_slot, record.target));
+        if (lost ? record.done_status != STATUS_FLIP_TIMEOUT || record.done_slot != 8'd0 :
+                   record.done_status != STATUS_OK || record.done_slot != {7'd0, record.target})
+            fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: flip %s, COMMIT completed with status %0d page %0d, target %0d",
+                                                 reset_flip_case, outcome, record.done_status, record.done_slot,
+                                                 record.target));
         else if (lost ? fab_page !== 1'b0 : (page_changes - changes_before != 1 || fab_page !== record.target))
             fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: %0d page changes after the reset, fab_page %0d, target %0d",
                                                  reset_flip_case, page_changes - changes_before, fab_page,
@@ -2677,6 +2849,304 @@
     endtask
 
     // ========================================================================
+    // Fabric reset across a COMMIT's batch
+    // ========================================================================
+
+    // The batch leaves with cmd_ready low every other cycle. A fabric reset of four fabric cycles is
+    // asserted one core cycle later in each case, from three commands before the end of the batch to
+    // after the COMMIT's transfer, with page 1 and with page 0 active. No fab_mfp comes before the
+    // reset has ended.
+    localparam int BATCH_STEPS = 24;
+    localparam int BATCH_TAIL = 3;
+    localparam int BATCH_ADDS = 4;
+
+    int batch_bins[2][4];
+    int batch_outstanding[2];
+    int batch_unchanged = 0;
+    int batch_seen = 0;
+    string batch_label[4] = '{"before the batch's last command", "within four cycles after it",
+                              "later, before the COMMIT's transfer", "after the COMMIT's transfer"};
+
+    function automatic int commands_ahead();
+        int count;
+        count = 0;
+        foreach (expected_commands[k]) begin
+            if (expected_commands[k].commit)
+                break;
+            count++;
+        end
+        return count;
+    endfunction
+
+    function automatic string switches_differ(CommitRecord record, int page);
+        int expected_input;
+        for (int m = 0; m < ADDRESSES; m++) begin
+            for (int p = 0; p < PORTS; p++) begin
+                expected_input = -1;
+                for (int o = 0; o < PORTS; o++)
+                    if (record.image.select[m][o] == p)
+                        expected_input = record.image.input_timeslot[m][o];
+                if (switch_input[p][page][m] != expected_input)
+                    return $sformatf("input switch %0d slot %0d holds %0d, committed %0d", p, m,
+                                     switch_input[p][page][m], expected_input);
+                if (switch_output[p][page][m] != (record.image.select[m][p] >= 0 ? record.image.output_timeslot[m][p] : -1))
+                    return $sformatf("output switch %0d slot %0d holds %0d", p, m, switch_output[p][page][m]);
+            end
+        end
+        return "";
+    endfunction
+
+    task automatic batch_case(bit start, int step);
+        CommitRecord record;
+        int records_before;
+        int input_port;
+        int output_port;
+        int added;
+        longint reset_cycle;
+        bit outstanding_at_reset;
+        int bin;
+        bit seen;
+        string differ;
+
+        // batch held on the link, then its COMMIT
+        command_hold = 1'b1;
+        added = 0;
+        while (added < BATCH_ADDS) begin
+            input_port = $urandom_range(PORTS - 1);
+            output_port = $urandom_range(PORTS - 1);
+            if (!reference.row_full(input_port) && !reference.column_full(output_port)) begin
+                send(random_add(input_port, output_port));
+                added++;
+            end
+        end
+        records_before = commit_records.size();
+        send(commit_word(new_tag()));
+        idle_link();
+        while (commit_records.size() == records_before)
+            @(posedge core_clk);
+        record = commit_records[commit_records.size() - 1];
+
+        fork
+            while (!record.command_sent) begin
+                @(posedge core_clk);
+                command_hold = !command_hold;
+            end
+        join_none
+        while (commands_ahead() > BATCH_TAIL)
+            @(posedge core_clk);
+        repeat (step) @(posedge core_clk);
+        #(1ns);
+        reset_cycle = core_cycle;
+        outstanding_at_reset = cmd_valid === 1'b1 && commands_ahead() > 0;
+        fab_rst_n = 1'b0;
+        #(4.0 * fab_period);
+        fab_rst_n = 1'b1;
+        repeat (3) @(posedge fab_clk);
+        fabric_mfp_every = 64;
+        while (!record.completed)
+            @(posedge core_clk);
+        command_hold = 1'b0;
+        fabric_mfp_every = 0;
+
+        if (reset_cycle < record.batch_cycle)
+            bin = 0;
+        else if (reset_cycle <= record.batch_cycle + 4)
+            bin = 1;
+        else if (reset_cycle < record.command_cycle)
+            bin = 2;
+        else
+            bin = 3;
+        batch_bins[start][bin]++;
+        if (bin == 0 && outstanding_at_reset)
+            batch_outstanding[start]++;
+        if (!record.flip_changed)
+            batch_unchanged++;
+        seen = reset_cycle <= record.offered_cycle - 6;
+        if (seen)
+            batch_seen++;
+        $display("NOTE batch case %0d from page %0d: reset at core cycle %0d, %s (last command %0d, COMMIT %0d), %s",
+                 step, start, reset_cycle, batch_label[bin], record.batch_cycle, record.command_cycle,
+                 $sformatf("COMMIT named page %0d, status %0d page %0d, fab_page %0d, %0d page changes at the flip",
+                           record.target, record.done_status, record.done_slot, fab_page, record.flip_changed));
+
+        // The switches' active page holds what the fabric reads.
+        fire(C_BATCH_RESET_SWITCHES);
+        differ = switches_differ(record, switch_active);
+        if (!record.flipped || switch_active != fab_page || fab_page !== record.target)
+            fail(C_BATCH_RESET_SWITCHES, $sformatf("case %0d from page %0d: switches on page %0d, fab_page %0d, COMMIT to page %0d%s",
+                                                   step, start, switch_active, fab_page, record.target,
+                                                   record.flipped ? "" : ", no flip"));
+        else if (differ != "")
+            fail(C_BATCH_RESET_SWITCHES, $sformatf("case %0d from page %0d: %s", step, start, differ));
+
+        // OK on the target. A reset four cycles or more before COMMIT went onto the link moves the
+        // COMMIT to the page opposite fab_page, and its flip changes fab_page (section 12.2).
+        fire(C_BATCH_RESET_FLIP);
+        if (record.done_status != STATUS_OK || record.done_slot != {7'd0, record.target})
+            fail(C_BATCH_RESET_FLIP, $sformatf("case %0d from page %0d: COMMIT completed with status %0d page %0d, target %0d",
+                                               step, start, record.done_status, record.done_slot, record.target));
+        else if (seen && (!record.named_opposite || !record.flip_changed))
+            fail(C_BATCH_RESET_FLIP, $sformatf("case %0d from page %0d: reset seen before COMMIT, COMMIT named page %0d, %s",
+                                               step, start, record.target,
+                                               record.flip_changed ? "flip changed fab_page" : "fab_page unchanged at the flip"));
+        wait_idle();
+    endtask
+
+    task automatic test_batch_fab_reset();
+        enable(C_COMMAND_STABLE);
+        enable(C_BATCH_RESET_SWITCHES);
+        enable(C_BATCH_RESET_FLIP);
+        enable(C_BATCH_RESET_SWEEP);
+        foreach (batch_bins[start, bin])
+            batch_bins[start][bin] = 0;
+        batch_outstanding = '{0, 0};
+        power_on(8);
+        port_count = 16;
+        fill(150);
+        commit_now();
+        commit_percent = 0;
+        set_flip_bound();
+        fabric_mfp_enable = 1'b0;
+        for (int start = 0; start < 2; start++) begin
+            for (int step = 0; step < BATCH_STEPS; step++) begin
+                fabric_mfp_every = 64;
+                for (int k = 0; k < 3 && (fab_page !== start[0] || !expect_valid); k++)
+                    commit_now();
+                fabric_mfp_every = 0;
+                batch_case(start[0], step);
+            end
+        end
+        fabric_mfp_enable = 1'b1;
+        commit_now();
+        ring_read_all();
+
+        $display("NOTE %0d batch cases with the reset four cycles or more before COMMIT, %0d whose flip left fab_page unchanged",
+                 batch_seen, batch_unchanged);
+        for (int start = 0; start < 2; start++) begin
+            $display("NOTE from page %0d: %0d, %0d, %0d and %0d resets %s, %s, %s and %s, %0d with a command outstanding",
+                     start, batch_bins[start][0], batch_bins[start][1], batch_bins[start][2], batch_bins[start][3],
+                     batch_label[0], batch_label[1], batch_label[2], batch_label[3], batch_outstanding[start]);
+            for (int bin = 0; bin < 4; bin++) begin
+                fire(C_BATCH_RESET_SWEEP);
+                if (batch_bins[start][bin] == 0)
+                    fail(C_BATCH_RESET_SWEEP, $sformatf("no reset %s from page %0d", batch_label[bin], start));
+            end
+            fire(C_BATCH_RESET_SWEEP);
+            if (batch_outstanding[start] == 0)
+                fail(C_BATCH_RESET_SWEEP, $sformatf("no reset from page %0d with a batch command outstanding", start));
+        end
+    endtask
+
+    // ========================================================================
+    // Watchdog expiry against the acknowledge
+    // ========================================================================
+
+    // The request rises on the edge after the COMMIT's transfer (C + 1), and the watchdog expires in
+    // the cycle that ends on edge C + FLIP_TIMEOUT + 2. The acknowledge, raised at E2 between edges
+    // j - 1 and j, reaches the core on edge j + 1 and is seen in the cycle that ends on edge j + 2.
+    // E2 is placed at least 0.6 ns from both edges, with j = C + FLIP_TIMEOUT - expiry, so that the
+    // watchdog expires one cycle before (expiry -1), on (0) or one cycle after (+1) that cycle. An
+    // acknowledge seen on the expiry cycle counts (section 12.1), but its synchronizer can resolve one
+    // cycle late, so a case on the expiry cycle may also end in FLIP_TIMEOUT. At least one must not.
+    localparam int ACK_LIMIT = 40;
+    localparam int ACK_PHASES = 12;
+    localparam real ACK_MARGIN_NS = 0.6;
+
+    int ack_on_taken = 0;
+    int ack_on_late = 0;
+
+    task automatic ack_expiry_case(int expiry, real offset);
+        CommitRecord record;
+        int records_before;
+        realtime wanted;
+        realtime flip_edge;
+        real stretch;
+        longint edge_before;
+        check_t id;
+        string label;
+        send_random(2);
+        wait_idle();
+        records_before = commit_records.size();
+        send(commit_word(new_tag()));
+        idle_link();
+        while (commit_records.size() == records_before || !commit_records[commit_records.size() - 1].command_sent)
+            @(posedge core_clk);
+        record = commit_records[commit_records.size() - 1];
+        #(1ns);
+        id = expiry < 0 ? C_ACK_EXPIRY_BEFORE : expiry == 0 ? C_ACK_EXPIRY_ON : C_ACK_EXPIRY_AFTER;
+        label = expiry < 0 ? "before" : expiry == 0 ? "on" : "after";
+
+        // E2 between edges j - 1 and j
+        edge_before = record.command_cycle + ACK_LIMIT - expiry - 1;
+        wanted = clock_rise[0] + real'(edge_before - core_cycle) * core_rise_period + offset;
+        while (wanted - $realtime > 3.0 * fab_period + core_rise_period)
+            @(posedge core_clk);
+        fabric_mfp_force = 1'b1;
+        wait (!fabric_mfp_force);
+        stretch = wanted - ($realtime + 2.0 * fab_period);
+        fab_delay = stretch > 0.0 ? stretch : 0.0;
+        repeat (2) @(posedge fab_clk);
+        flip_edge = $realtime;
+        while (!record.completed)
+            @(posedge core_clk);
+        $display("NOTE watchdog expiry %s the acknowledge: flip edge %0.3f ns after core edge %0d, COMMIT at %0d, %s",
+                 label, offset, edge_before, record.command_cycle,
+                 $sformatf("status %0d page %0d, fab_page %0d", record.done_status, record.done_slot, fab_page));
+
+        fire(id);
+        if (flip_edge < wanted - 0.005 || flip_edge > wanted + 0.005)
+            fail(id, $sformatf("flip edge at %0.3f ns, %0.3f ns asked for", flip_edge, wanted));
+        else if (!record.flipped || fab_page !== record.target)
+            fail(id, $sformatf("expiry %s the acknowledge: no flip to page %0d", label, record.target));
+        else if (record.done_slot != {7'd0, record.target})
+            fail(id, $sformatf("expiry %s the acknowledge: COMMIT names page %0d, target %0d", label, record.done_slot,
+                               record.target));
+        else if (expiry < 0 && record.done_status != STATUS_FLIP_TIMEOUT)
+            fail(id, $sformatf("expiry before the acknowledge: COMMIT completed with status %0d", record.done_status));
+        else if (expiry > 0 && record.done_status != STATUS_OK)
+            fail(id, $sformatf("expiry after the acknowledge: COMMIT completed with status %0d", record.done_status));
+        else if (expiry == 0 && record.done_status == STATUS_OK)
+            ack_on_taken++;
+        else if (expiry == 0 && record.done_status == STATUS_FLIP_TIMEOUT)
+            ack_on_late++;
+        else if (expiry == 0)
+            fail(id, $sformatf("expiry on the acknowledge: COMMIT completed with status %0d", record.done_status));
+    endtask
+
+    task automatic test_watchdog_ack();
+        realtime rise;
+        enable(C_ACK_EXPIRY_BEFORE);
+        enable(C_ACK_EXPIRY_ON);
+        enable(C_ACK_EXPIRY_AFTER);
+        power_on(8);
+        port_count = 16;
+        fill(100);
+        commit_now();
+        commit_percent = 0;
+        timeouts_allowed = 1'b1;
+        @(posedge core_clk);
+        rise = $realtime;
+        @(posedge core_clk);
+        core_rise_period = $realtime - rise;
+
+        ring_write_timeout(ACK_LIMIT);
+        set_flip_bound();
+        fabric_mfp_enable = 1'b0;
+        for (int phase = 0; phase < ACK_PHASES; phase++)
+            for (int expiry = -1; expiry <= 1; expiry++)
+                ack_expiry_case(expiry, ACK_MARGIN_NS + phase * (core_rise_period - 2.0 * ACK_MARGIN_NS) / (ACK_PHASES - 1));
+        fabric_mfp_enable = 1'b1;
+        ring_write_timeout(FLIP_TIMEOUT_RESET);
+        commit_now();
+        ring_read_all();
+
+        $display("NOTE expiry on the acknowledge: %0d taken, %0d FLIP_TIMEOUT", ack_on_taken, ack_on_late);
+        fire(C_ACK_EXPIRY_ON);
+        if (ack_on_taken == 0)
+            fail(C_ACK_EXPIRY_ON, "no acknowledge seen on the expiry cycle was taken");
+    endtask
+
+    // ========================================================================
     // Run control
     // ========================================================================
 
@@ -2684,6 +3154,8 @@
     function automatic void finish_run();
         $display("RUN %s: %0d core cycles, %0d flips, %0d timeouts, %0d recolors, longest path %0d steps, %0d ring reads",
                  test_name, core_cycle, flips_seen, timeouts_seen, recolors_seen, longest_path, reads_done);
+        $display("NOTE least %0d cycles from the core edge before a flip edge to the COMMIT's completion, %s",
+                 settle_least, $sformatf("least %0d cycles from a command's transfer to the next COMMIT", wait_least));
         for (int k = 0; k < C_COUNT; k++) begin
             if (enabled[k] && fired[k] == 0) begin
                 errors++;
@@ -2748,6 +3220,12 @@
         enabled[C_RESET_FLIP_BOUNDARY] = 1'b0;
         enabled[C_RESET_FLIP_MAP] = 1'b0;
         enabled[C_RESET_FLIP_SWEEP] = 1'b0;
+        enabled[C_BATCH_RESET_SWITCHES] = 1'b0;
+        enabled[C_BATCH_RESET_FLIP] = 1'b0;
+        enabled[C_BATCH_RESET_SWEEP] = 1'b0;
+        enabled[C_ACK_EXPIRY_BEFORE] = 1'b0;
+        enabled[C_ACK_EXPIRY_ON] = 1'b0;
+        enabled[C_ACK_EXPIRY_AFTER] = 1'b0;
 
         case (test_name)
             "workload": test_workload();
@@ -2761,6 +3239,8 @@
             "multiframe": test_multiframe();
             "reset_phase": test_reset_phase();
             "flip_fab_reset": test_flip_fab_reset();
+            "batch_fab_reset": test_batch_fab_reset();
+            "watchdog_ack": test_watchdog_ack();
             default: begin
                 errors++;
                 $display("ERROR unknown test %s", test_name);
