// ----------------------------------------------------------------------------
// tb_flip_stop.sv    Withdrawn flip request with fab_clk stopped, compact
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_flip_stop;

    localparam real FAB_PERIOD  = 12.86;
    localparam real RING_PERIOD = 40.0;

    localparam logic [2:0] STATUS_OK           = 3'd0;
    localparam logic [2:0] STATUS_FLIP_TIMEOUT = 3'd4;

    // Watchdog expiry at the FLIP_TIMEOUT reset value, with margin
    localparam int WATCHDOG_CYCLES = 131072 + 4096;

    // Stop points, named from the edge E1 at which fab_mfp is seen and the
    // flip edge E2 after it. fab_clk stops low between E1 and E2.
    //   fall   E1 is the edge at which request_sync falls after the
    //          withdrawal, so the flip is due with the request gone
    //   held   E1 with the request still held; the watchdog or the core
    //          reset withdraws it while fab_clk is stopped
    //   after  E1 is one edge after that fall, so no flip is due
    //   first  no E1. fab_clk stops right after the edge at which the
    //          synchronizer's first stage takes the request, and the
    //          request is withdrawn while it is stopped. After the restart
    //          fab_mfp is launched for the edge that sees request_sync high.
    typedef enum int {
        STOP_NONE,
        STOP_FALL,
        STOP_HELD,
        STOP_AFTER,
        STOP_FIRST
    } stop_t;

    real core_period = 7.2727;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk       = 1'b0;
    logic ring_clk       = 1'b0;
    logic fab_oscillator = 1'b0;
    logic fab_clk        = 1'b0;
    bit   fab_running    = 1'b1;

    always #(core_period / 2.0) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    always #(FAB_PERIOD / 2.0) fab_oscillator = ~fab_oscillator;

    // fab_clk stops low and restarts with a rising edge, so that no edge is
    // ever cut short
    always @(fab_oscillator) begin
        if (fab_running || fab_clk)
            fab_clk = fab_oscillator;
    end

    // ========================================================================
    // Block
    // ========================================================================

    logic        core_rst_n = 1'b1;
    logic        fab_rst_n  = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        req_valid  = 1'b0;
    logic        req_ready;
    logic [31:0] req_data   = '0;
    logic        req_done_valid;
    logic [5:0]  req_done_tag;
    logic [2:0]  req_done_status;
    logic [7:0]  req_done_slot;
    logic [7:0]  req_done_alt;
    logic        cmd_valid;
    logic        cmd_ready  = 1'b1;
    logic [31:0] cmd_data;
    logic [7:0]  fab_slot   = '0;
    logic        fab_mfp    = 1'b0;
    logic [95:0] fab_map;
    logic        fab_page;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;

    isaba_xcs dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_data        (req_data),
        .req_done_valid  (req_done_valid),
        .req_done_tag    (req_done_tag),
        .req_done_status (req_done_status),
        .req_done_slot   (req_done_slot),
        .req_done_alt    (req_done_alt),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data),
        .fab_slot        (fab_slot),
        .fab_mfp         (fab_mfp),
        .fab_map         (fab_map),
        .fab_page        (fab_page),
        .ring_in_data    (8'h00),
        .ring_in_frame   (1'b0),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Fabric
    // ========================================================================

    // Both are read 1 ns after a fab edge, so they tell what the next edge
    // sees before it.
    function automatic bit withdrawal_next();
        return dut.u_page_flip.u_request_sync.first_stage === 1'b0
            && dut.u_page_flip.request_sync === 1'b1;
    endfunction

    function automatic bit request_held_next();
        return dut.u_page_flip.request_sync === 1'b1 && dut.u_page_flip.request_armed === 1'b1
            && dut.u_page_flip.ack === 1'b0;
    endfunction

    function automatic bit first_stage_only();
        return dut.u_page_flip.u_request_sync.first_stage === 1'b1
            && dut.u_page_flip.request_sync === 1'b0;
    endfunction

    // fab_mfp is launched every mfp_every slots, or for the edge E1 that
    // stop_mode names, and fab_clk then stops low in the cycle after E1.
    int    mfp_every = 0;
    int    slot      = 0;
    stop_t stop_mode = STOP_NONE;
    bit    mark_next = 1'b0;
    bit    stop_next = 1'b0;
    int    stops     = 0;

    // Restart edges still open to a marker, and markers launched there
    int    restart_edges = 0;
    int    restart_marks = 0;

    realtime stop_time;

    always @(posedge fab_clk) begin
        bit marker;

        #(1.0);
        if (stop_next) begin
            stop_next   = 1'b0;
            fab_running = 1'b0;
            stop_time   = $realtime;
            stops++;
        end

        if (stop_mode == STOP_FIRST && first_stage_only()) begin
            stop_mode   = STOP_NONE;
            fab_running = 1'b0;
            stop_time   = $realtime;
            stops++;
        end

        marker = mfp_every > 0 && slot % mfp_every == 0;
        if (restart_edges > 0) begin
            restart_edges--;
            if (dut.u_page_flip.request_sync === 1'b1) begin
                marker = 1'b1;
                restart_marks++;
            end
        end
        if (mark_next) begin
            mark_next = 1'b0;
            stop_next = 1'b1;
            marker    = 1'b1;
        end else if (stop_mode == STOP_FALL && withdrawal_next()) begin
            stop_mode = STOP_NONE;
            stop_next = 1'b1;
            marker    = 1'b1;
        end else if (stop_mode == STOP_AFTER && withdrawal_next()) begin
            stop_mode = STOP_NONE;
            mark_next = 1'b1;
        end else if (stop_mode == STOP_HELD && request_held_next()) begin
            stop_mode = STOP_NONE;
            stop_next = 1'b1;
            marker    = 1'b1;
        end

        if (marker)
            slot = 0;
        fab_slot = 8'(slot);
        fab_mfp  = marker;
        slot = (slot + 1) % 256;
    end

    // ========================================================================
    // Links
    // ========================================================================

    int unsigned commit_commands = 0;
    logic        commit_page;
    int unsigned completions = 0;
    realtime     done_time;
    logic [5:0]  done_tag;
    logic [2:0]  done_status;
    logic [7:0]  done_slot;

    always @(posedge core_clk) begin
        if (cmd_valid === 1'b1 && cmd_ready && cmd_data[31:29] === 3'b101) begin
            commit_commands++;
            commit_page = cmd_data[0];
        end
        if (req_done_valid === 1'b1) begin
            completions++;
            done_time   = $realtime;
            done_tag    = req_done_tag;
            done_status = req_done_status;
            done_slot   = req_done_slot;
        end
    end

    task automatic send(logic [31:0] word);
        @(posedge core_clk);
        req_valid <= #(1ns) 1'b1;
        req_data  <= #(1ns) word;
        do
            @(posedge core_clk);
        while (req_ready !== 1'b1);
        req_valid <= #(1ns) 1'b0;
    endtask

    // ========================================================================
    // Steps
    // ========================================================================

    int errors         = 0;
    int faults         = 0;
    int cases          = 0;
    int triggers       = 0;
    int first_triggers = 0;
    int tag_next       = 0;

    function automatic void error(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    task automatic wait_ready(int limit, output bit ready);
        int waited = 0;
        while (req_ready !== 1'b1 && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        ready = req_ready === 1'b1;
    endtask

    task automatic wait_completion(int unsigned done_count, int limit, output bit done);
        int waited = 0;
        while (completions == done_count && waited < limit) begin
            @(posedge core_clk);
            waited++;
        end
        done = completions != done_count;
    endtask

    // All three domains together, then the core's standby rewrite
    task automatic reset_all(output bit ready);
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #(1.0);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        ring_rst_n = 1'b1;
        wait_ready(5000, ready);
    endtask

    task automatic core_reset();
        @(posedge core_clk);
        #(0.3);
        core_rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #(1.0);
        core_rst_n = 1'b1;
    endtask

    // COMMIT up to its COMMIT command, which names the core's standby page
    task automatic commit(output logic [5:0] tag, output bit sent);
        int unsigned commands;
        int          waited;

        tag_next = (tag_next + 1) % 64;
        tag      = 6'(tag_next);
        commands = commit_commands;
        send({2'b11, 24'd0, tag});
        waited = 0;
        while (commit_commands == commands && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        sent = commit_commands != commands;
    endtask

    // Flip with fab_mfp every 64 slots
    task automatic flip(output bit flipped);
        logic [5:0]  tag;
        bit          sent;
        bit          done;
        int unsigned done_count;

        flipped    = 1'b0;
        done_count = completions;
        commit(tag, sent);
        if (!sent) begin
            error("setup flip: no COMMIT command");
            return;
        end
        mfp_every = 64;
        wait_completion(done_count, 40000, done);
        mfp_every = 0;
        repeat (8) @(posedge fab_clk);
        if (!done)
            error("setup flip: the COMMIT did not complete");
        else if (done_tag !== tag || done_status !== STATUS_OK || done_slot !== {7'd0, commit_page})
            error($sformatf("setup flip: tag %0d status %0d page %0d, COMMIT tag %0d page %0d", done_tag,
                            done_status, done_slot, tag, commit_page));
        else if (fab_page !== commit_page)
            error($sformatf("setup flip: fab_page %b, COMMIT page %0d", fab_page, commit_page));
        else
            flipped = 1'b1;
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    // One case: a fresh start, the given number of flips, then a COMMIT
    // whose request is withdrawn by the watchdog or by a core reset, with
    // fab_clk stopped between E1 and E2 at the given stop point. The clock
    // stays stopped until the core has had time to see the handshake idle
    // and give a page as active. After the restart, once the COMMIT has
    // completed or the core is ready again, the fabric must read the page
    // that the core holds as active, and a completion must name that page.
    // With the request in the first stage alone no flip may follow, the
    // echo and the acknowledge must be idle and a further COMMIT must flip.
    task automatic stop_case(stop_t stop_point, bit by_watchdog, int flips_before);
        string       name;
        string       point;
        string       withdrawal;
        string       flip_state;
        string       named;
        string       seen;
        bit          ready;
        bit          sent;
        bit          done;
        bit          flipped;
        bit          due;
        bit          withdrawn;
        bit          withdraw_stopped;
        bit          first_only;
        bit          handshake_idle;
        bit          done_stopped;
        bit          ready_stopped;
        logic        active;
        logic        standby;
        logic [5:0]  tag;
        int unsigned done_count;
        int          waited;
        int          moved;
        int          flipped_edges;

        cases++;
        case (stop_point)
            STOP_FALL:  point = "fall";
            STOP_HELD:  point = "held";
            STOP_FIRST: point = "first";
            default:    point = "after";
        endcase
        if (by_watchdog)
            withdrawal = "watchdog";
        else
            withdrawal = "core reset";
        name = $sformatf("case %0d (%s, %s, %0d flips before)", cases, withdrawal, point, flips_before);

        // fresh start
        reset_all(ready);
        if (!ready) begin
            error($sformatf("%s: req_ready did not rise after the reset", name));
            return;
        end
        for (int count = 0; count < flips_before; count++) begin
            flip(flipped);
            if (!flipped)
                return;
        end
        repeat (20) @(posedge core_clk);
        active = fab_page;

        // request raised and synchronized, or caught in the first stage
        withdraw_stopped = stop_point == STOP_HELD || stop_point == STOP_FIRST;
        done_count = completions;
        if (stop_point == STOP_FIRST)
            stop_mode = STOP_FIRST;
        commit(tag, sent);
        if (!sent) begin
            stop_mode   = STOP_NONE;
            fab_running = 1'b1;
            error($sformatf("%s: no COMMIT command", name));
            return;
        end
        standby = commit_page;
        if (standby !== ~active) begin
            stop_mode   = STOP_NONE;
            fab_running = 1'b1;
            error($sformatf("%s: COMMIT names page %0d with page %0d active", name, standby, active));
            return;
        end
        if (stop_point != STOP_FIRST) begin
            repeat (24) @(posedge core_clk);
            stop_mode = stop_point;
        end

        // withdrawal ahead of the stop
        if (!withdraw_stopped && !by_watchdog)
            core_reset();
        waited = 0;
        while (fab_running && waited < WATCHDOG_CYCLES) begin
            @(posedge core_clk);
            waited++;
        end
        if (fab_running) begin
            stop_mode = STOP_NONE;
            error($sformatf("%s: fab_clk was not stopped", name));
            return;
        end

        // the falling edge after the stop, then the flip state
        wait (fab_clk === 1'b0);
        #(FAB_PERIOD);
        due = dut.u_page_flip.flip_due === 1'b1;
        first_only = first_stage_only();

        // withdrawal with fab_clk stopped
        if (withdraw_stopped) begin
            if (by_watchdog) begin
                waited = 0;
                while (dut.u_page_flip.request_launch !== 1'b0 && waited < WATCHDOG_CYCLES) begin
                    @(posedge core_clk);
                    waited++;
                end
            end else begin
                core_reset();
            end
        end
        withdrawn = dut.u_page_flip.request_launch === 1'b0;

        // the core's view while fab_clk is stopped
        if (by_watchdog) begin
            wait_completion(done_count, 10000, done_stopped);
            ready_stopped = 1'b0;
        end else begin
            wait_ready(5000, ready_stopped);
            done_stopped = 1'b0;
        end
        repeat (50) @(posedge core_clk);

        if (!withdrawn)
            error($sformatf("%s: the request was not withdrawn", name));
        if ((stop_point == STOP_AFTER || stop_point == STOP_FIRST) && due)
            error($sformatf("%s: a flip was due at the stop", name));
        if ((stop_point == STOP_FALL || stop_point == STOP_HELD) && !due)
            error($sformatf("%s: no flip was due at the stop, the case is unchecked", name));
        if (stop_point == STOP_FIRST && !first_only)
            error($sformatf("%s: the request was not in the first stage alone at the stop", name));
        if (due && withdrawn)
            triggers++;
        if ((stop_point == STOP_AFTER || stop_point == STOP_FIRST) && by_watchdog && !done_stopped)
            error($sformatf("%s: the COMMIT did not complete with fab_clk stopped", name));
        if ((stop_point == STOP_AFTER || stop_point == STOP_FIRST) && !by_watchdog && !ready_stopped)
            error($sformatf("%s: req_ready did not rise with fab_clk stopped", name));
        if (done_stopped && done_time < stop_time)
            error($sformatf("%s: the COMMIT completed before fab_clk stopped", name));

        if (done_stopped)
            seen = $sformatf("completed with status %0d page %0d", done_status, done_slot);
        else if (ready_stopped)
            seen = $sformatf("ready with page %0d standby", dut.u_sched_ctrl.standby);
        else
            seen = "waiting";
        if (due)
            flip_state = "due";
        else if (first_only)
            flip_state = "not due with the request in the first stage alone";
        else
            flip_state = "not due";
        $display("NOTE %s: fab_clk stopped at %0.3f ns, flip %s, page %0d active, page %0d standby, core %s",
                 name, stop_time, flip_state, active, standby, seen);

        // restart, the completion or the core's ready, then three multiframes
        @(negedge fab_oscillator);
        restart_marks = 0;
        if (stop_point == STOP_FIRST)
            restart_edges = 4;
        fab_running = 1'b1;
        mfp_every   = 64;
        if (by_watchdog && !done_stopped) begin
            wait_completion(done_count, 40000, done);
            if (!done)
                error($sformatf("%s: the COMMIT did not complete after the restart", name));
        end else if (!by_watchdog && !ready_stopped) begin
            wait_ready(40000, ready);
            if (!ready)
                error($sformatf("%s: req_ready did not rise after the restart", name));
        end
        if (by_watchdog && (done_tag !== tag || done_status !== STATUS_FLIP_TIMEOUT))
            error($sformatf("%s: COMMIT tag %0d status %0d, expected tag %0d FLIP_TIMEOUT", name, done_tag,
                            done_status, tag));
        repeat (50) @(posedge core_clk);

        // first stage trigger, fab_mfp seen with request_sync high
        if (stop_point == STOP_FIRST) begin
            restart_edges = 0;
            if (first_only && withdrawn && restart_marks > 0) begin
                triggers++;
                first_triggers++;
            end else begin
                error($sformatf("%s: no fab_mfp met request_sync after the restart, the case is unchecked", name));
            end
        end

        moved         = 0;
        flipped_edges = 0;
        repeat (192) begin
            @(posedge fab_clk);
            #(2.0);
            if (fab_page !== ~dut.u_sched_ctrl.standby)
                moved++;
            if (fab_page !== active)
                flipped_edges++;
        end
        mfp_every = 0;
        handshake_idle = dut.u_page_flip.flip_echo === 1'b0 && dut.u_page_flip.flip_ack === 1'b0;

        named = "";
        if (by_watchdog)
            named = $sformatf(", the COMMIT named page %0d", done_slot);
        $display("NOTE %s: after the restart the fabric reads page %0d, the core holds page %0d as standby%s", name,
                 fab_page, dut.u_sched_ctrl.standby, named);
        if (stop_point == STOP_FIRST && flipped_edges > 0) begin
            faults++;
            $display("FAULT %s: a flip followed the restart, the fabric read page %0d at %0d of 192 edges",
                     name, ~active, flipped_edges);
        end else if (moved > 0) begin
            faults++;
            $display("FAULT %s: after the restart the fabric read the core's standby page at %0d of 192 edges",
                     name, moved);
        end else if (by_watchdog && done_slot !== {7'd0, fab_page}) begin
            faults++;
            $display("FAULT %s: the COMMIT named page %0d, the fabric reads page %0d", name, done_slot, fab_page);
        end else if (stop_point == STOP_FIRST && !handshake_idle) begin
            faults++;
            $display("FAULT %s: echo %b and acknowledge %b after the restart, not idle", name,
                     dut.u_page_flip.flip_echo, dut.u_page_flip.flip_ack);
        end

        // a further COMMIT after the first stage stop
        if (stop_point == STOP_FIRST) begin
            flip(flipped);
            if (!flipped)
                error($sformatf("%s: the COMMIT after the restart did not flip", name));
        end
    endtask

    stop_t stop_order[3] = '{STOP_FALL, STOP_HELD, STOP_AFTER};

    initial begin
        void'($value$plusargs("period_ns=%f", core_period));

        #(0.5);
        for (int flips_before = 0; flips_before < 3; flips_before++) begin
            foreach (stop_order[point]) begin
                stop_case(stop_order[point], 1'b0, flips_before);
                stop_case(stop_order[point], 1'b1, flips_before);
            end
        end
        for (int flips_before = 0; flips_before < 3; flips_before++) begin
            stop_case(STOP_FIRST, 1'b0, flips_before);
            stop_case(STOP_FIRST, 1'b1, flips_before);
        end

        $display("FLIP STOP %0d cases, %0d stops, %0d triggers, %0d in the first stage, %0d faults, %0d errors", cases,
                 stops, triggers, first_triggers, faults, errors);
        if (errors == 0 && faults == 0 && cases == 24 && triggers > 0 && first_triggers == 6)
            $display("FLIP STOP PASS");
        else
            $display("FLIP STOP FAIL: %0d faults, %0d errors, %0d triggers", faults, errors, triggers);
        $finish;
    end

    // Run time bound
    initial begin
        #(40ms);
        error("run time bound reached");
        $display("FLIP STOP FAIL: run time bound reached");
        $finish;
    end

endmodule
