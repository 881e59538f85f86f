// ----------------------------------------------------------------------------
// tb_page_meeting.sv    Fab reset with fab_clk stopped, restart sweep
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_page_meeting;

    // The core period is a whole number of picoseconds, so that a restart
    // computed from core edges falls on the same time step as the edge.
    localparam realtime CORE_HALF   = 3.636;
    localparam realtime CORE_PERIOD = 2.0 * CORE_HALF;
    localparam realtime FAB_HALF    = 6.43;
    localparam realtime RING_PERIOD = 40.0;

    localparam logic [2:0] STATUS_OK = 3'd0;

    // Port A is watched this many slots ahead of the held slot, which puts
    // the held slot's write LEAD + 1 core edges after the sighting.
    localparam int LEAD = 4;

    // Core cycles to wait for that sighting with fab_clk stopped
    localparam int SIGHT_LIMIT = 1200;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic fab_clk  = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    // fab_clk stops low after the falling edge that follows fab_hold, and
    // its first rising edge after the stop comes at restart_time.
    bit      fab_hold      = 1'b0;
    bit      fab_stopped   = 1'b0;
    bit      restart_armed = 1'b0;
    realtime restart_time;
    realtime stop_time;

    initial begin
        forever begin
            #(FAB_HALF);
            fab_clk = 1'b1;
            #(FAB_HALF);
            fab_clk = 1'b0;
            if (fab_hold) begin
                fab_stopped = 1'b1;
                stop_time   = $realtime;
                wait (restart_armed);
                restart_armed = 1'b0;
                fab_hold      = 1'b0;
                #(restart_time - $realtime - FAB_HALF);
                fab_stopped = 1'b0;
            end
        end
    end

    realtime core_edge;

    always @(posedge core_clk)
        core_edge = $realtime;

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

    // The slot address counts through 256 slots, with fab_mfp every 64
    // slots while mfp_on is set. The clock stops after the edge that loads
    // stop_slot into the read address.
    bit       mfp_on     = 1'b0;
    bit       stop_armed = 1'b0;
    bit [7:0] stop_slot;
    int       slot       = 0;

    always @(posedge fab_clk) begin
        #(1.0);
        if (stop_armed && fab_slot == stop_slot) begin
            stop_armed = 1'b0;
            fab_hold   = 1'b1;
        end
        slot     = (slot + 1) % 256;
        fab_slot = 8'(slot);
        fab_mfp  = mfp_on && slot % 64 == 0;
    end

    // ========================================================================
    // Links
    // ========================================================================

    int unsigned commit_commands = 0;
    logic        commit_page;
    int unsigned completions = 0;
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

    int errors   = 0;
    int tag_next = 0;

    function automatic void error(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic logic [5:0] new_tag();
        tag_next = (tag_next + 1) % 64;
        return 6'(tag_next);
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

    // ADD of one connection, which must complete OK
    task automatic add(int input_port, int output_port, int input_slot, int output_slot);
        logic [5:0]  tag;
        bit          done;
        int unsigned done_count;

        tag        = new_tag();
        done_count = completions;
        send({2'b01, 4'(input_port), 4'(output_port), 8'(input_slot), 8'(output_slot), tag});
        wait_completion(done_count, 2000, done);
        if (!done || done_tag !== tag || done_status !== STATUS_OK)
            error($sformatf("ADD %0d to %0d: completion %b, tag %0d, status %0d", input_port, output_port, done,
                            done_tag, done_status));
    endtask

    // COMMIT with fab_mfp running, which must flip to its page. The core
    // then rewrites the page that the fabric left.
    task automatic flip(output bit flipped, output logic page);
        logic [5:0]  tag;
        int unsigned commands;
        int unsigned done_count;
        int          waited;
        bit          done;

        flipped    = 1'b0;
        page       = 1'bx;
        tag        = new_tag();
        commands   = commit_commands;
        done_count = completions;
        send({2'b11, 24'd0, tag});
        waited = 0;
        while (commit_commands == commands && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        if (commit_commands == commands) begin
            error("COMMIT: no COMMIT command");
            return;
        end
        page   = commit_page;
        mfp_on = 1'b1;
        wait_completion(done_count, 40000, done);
        repeat (8) @(posedge fab_clk);
        mfp_on = 1'b0;
        if (!done)
            error("COMMIT: no completion");
        else if (done_tag !== tag || done_status !== STATUS_OK || done_slot !== {7'd0, page})
            error($sformatf("COMMIT: tag %0d status %0d page %0d, COMMIT tag %0d page %0d", done_tag, done_status,
                            done_slot, tag, page));
        else if (fab_page !== page)
            error($sformatf("COMMIT: fab_page %b, COMMIT page %0d", fab_page, page));
        else
            flipped = 1'b1;
        repeat (600) @(posedge core_clk);
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    int cases          = 0;
    int complete       = 0;
    int sighted        = 0;
    int restart_reads  = 0;
    int stopped_writes = 0;
    int rewritten      = 0;

    function automatic int unsigned page_writes(int macro);
        return page_meeting::writes[macro][1];
    endfunction

    // One case: page 1 active and read, fab_clk stopped after the edge
    // that loads held_slot, and a fab reset asserted with the clock
    // stopped. The core takes page 1 as its standby and rewrites it. The
    // first rising edge after the stop comes quarter core periods from the
    // core edge that writes address 0x100 + held_slot, and that edge still
    // reads that address from the held registers. The reset is released
    // four fab_clk edges after the restart. The case then waits for the
    // rewrite of page 1 to end and flips to it again.
    task automatic stop_case(bit [7:0] held_slot, int quarters);
        string       name;
        string       sight_text;
        string       nearest_text;
        int          case_errors;
        int          waited;
        int          reads_at_restart;
        int unsigned meetings_before;
        int unsigned exact_before;
        int unsigned writes_at_stop[page_meeting::MACROS];
        int unsigned writes_at_restart[page_meeting::MACROS];
        int unsigned writes_done;
        int unsigned stopped;
        bit          seen;
        bit          flipped;
        logic        page;
        logic [8:0]  held_addr;
        logic [8:0]  sight_addr;
        realtime     write_edge;
        longint      restart_ps;

        cases++;
        case_errors     = errors;
        held_addr       = {1'b1, held_slot};
        sight_addr      = {1'b1, held_slot - 8'(LEAD)};
        name            = $sformatf("case %0d (slot 0x%02h, restart %0d/4 core period)", cases, held_slot, quarters);
        meetings_before = page_meeting::total_meetings();
        exact_before    = page_meeting::exact_meetings;

        if (fab_page !== 1'b1)
            error($sformatf("%s: fab_page %b before the stop, page 1 is not active", name, fab_page));

        // stop after the edge that loads the held slot
        stop_slot  = held_slot;
        stop_armed = 1'b1;
        waited     = 0;
        while (!fab_stopped && waited < 1000) begin
            @(posedge core_clk);
            waited++;
        end
        if (!fab_stopped) begin
            error($sformatf("%s: fab_clk did not stop", name));
            return;
        end
        for (int macro = 0; macro < page_meeting::MACROS; macro++) begin
            if (page_meeting::b_read_next[macro] !== 1'b1 || page_meeting::b_addr_next[macro] !== held_addr)
                error($sformatf("%s: macro %0d holds read %b of 0x%03h, not a read of 0x%03h", name, macro,
                                page_meeting::b_read_next[macro], page_meeting::b_addr_next[macro], held_addr));
            writes_at_stop[macro] = page_writes(macro);
        end
        page_meeting::clear_nearest();

        // fab reset with the clock stopped
        #(11.3);
        fab_rst_n = 1'b0;

        // port A sighting, LEAD slots ahead of the held one
        seen = 1'b0;
        for (waited = 0; waited < SIGHT_LIMIT && !seen; waited++) begin
            @(posedge core_clk);
            #(1.0);
            seen = page_meeting::a_write_next[0] === 1'b1 && page_meeting::a_addr_next[0] === sight_addr;
        end
        write_edge = core_edge + (LEAD + 1) * CORE_PERIOD;
        if (seen) begin
            sighted++;
            sight_text = $sformatf("write of 0x%03h due at %0.3f ns", held_addr, write_edge);
        end else begin
            sight_text = $sformatf("no write of page 1 seen with fab_clk stopped in %0d core cycles", SIGHT_LIMIT);
        end

        // restart
        restart_time  = write_edge + quarters * CORE_PERIOD / 4.0;
        restart_ps    = longint'(restart_time * 1000.0);
        restart_armed = 1'b1;
        #(restart_time - $realtime - 0.001);
        for (int macro = 0; macro < page_meeting::MACROS; macro++)
            writes_at_restart[macro] = page_writes(macro);
        @(posedge fab_clk);
        if (longint'($realtime * 1000.0) != restart_ps)
            error($sformatf("%s: fab_clk restarted at %0.3f ns, not %0.3f ns", name, $realtime, restart_time));
        #(1.0);
        reads_at_restart = 0;
        for (int macro = 0; macro < page_meeting::MACROS; macro++)
            if (longint'(page_meeting::last_read[macro] * 1000.0) == restart_ps)
                reads_at_restart++;
        restart_reads += reads_at_restart;
        if (reads_at_restart != page_meeting::MACROS)
            error($sformatf("%s: %0d of %0d macros read at the restart edge", name, reads_at_restart,
                            page_meeting::MACROS));
        repeat (3) @(posedge fab_clk);
        #(1.0);
        fab_rst_n = 1'b1;

        // rewrite of page 1 to its end
        waited = 0;
        do begin
            @(posedge core_clk);
            waited++;
            writes_done = 0;
            for (int macro = 0; macro < page_meeting::MACROS; macro++)
                if (page_writes(macro) - writes_at_stop[macro] >= 256)
                    writes_done++;
        end while (writes_done < page_meeting::MACROS && waited < 4000);
        repeat (20) @(posedge core_clk);
        stopped = 0;
        for (int macro = 0; macro < page_meeting::MACROS; macro++)
            stopped += writes_at_restart[macro] - writes_at_stop[macro];
        stopped_writes += stopped;
        if (writes_done == page_meeting::MACROS)
            rewritten++;
        else
            error($sformatf("%s: page 1 was not rewritten after the fab reset", name));
        if (page_meeting::nearest_macro >= 0)
            nearest_text = $sformatf("closest write and read of one address %0.3f ns apart (0x%03h)",
                                     real'(page_meeting::nearest_ps) / 1000.0, page_meeting::nearest_addr);
        else
            nearest_text = "no address both written and read";

        $display("CASE %s: %s, restart at %0.3f ns, %0d restart reads, %0d page 1 writes while stopped, %0d meetings (%0d on one edge), %s",
                 name, sight_text, restart_time, reads_at_restart, stopped,
                 page_meeting::total_meetings() - meetings_before, page_meeting::exact_meetings - exact_before,
                 nearest_text);

        // page 1 active again
        flip(flipped, page);
        if (flipped && page !== 1'b1)
            error($sformatf("%s: the COMMIT after the rewrite named page %0d, not 1", name, page));
        if (errors == case_errors)
            complete++;
    endtask

    // Held slots spread over the rewrite, from the earliest that the
    // sighting can lead to the last
    bit [7:0] held_slots[$] = '{8'h63, 8'h04, 8'h2a, 8'h80, 8'hb7, 8'hf0, 8'hff};
    int       slot_count    = 7;

    initial begin
        bit   ready;
        bit   flipped;
        logic page;

        void'($value$plusargs("slots=%d", slot_count));
        page_meeting::window_ps = longint'(CORE_PERIOD * 1000.0);

        #(0.5);
        reset_all(ready);
        if (!ready) begin
            error("req_ready did not rise after the reset");
        end else begin
            for (int k = 0; k < 16; k++)
                add(k, (5 * k + 3) % 16, 3 * k, (7 * k) % 252);
            flip(flipped, page);
            if (!flipped || page !== 1'b1)
                error($sformatf("the first COMMIT named page %0d, not 1", page));
            for (int index = 0; index < slot_count && index < held_slots.size(); index++)
                for (int quarters = -4; quarters <= 4; quarters++)
                    stop_case(held_slots[index], quarters);
        end

        $display("MEETING RESULT cases %0d complete %0d sighted %0d restart_reads %0d stopped_writes %0d rewritten %0d meetings %0d exact %0d macro0 %0d macro1 %0d macro2 %0d unknown_writes %0d unknown_reads %0d errors %0d",
                 cases, complete, sighted, restart_reads, stopped_writes, rewritten, page_meeting::total_meetings(),
                 page_meeting::exact_meetings, page_meeting::meetings[0], page_meeting::meetings[1],
                 page_meeting::meetings[2], page_meeting::unknown_writes, page_meeting::unknown_reads, errors);
        if (errors == 0 && cases > 0 && complete == cases && page_meeting::total_meetings() == 0)
            $display("MEETING PASS");
        else
            $display("MEETING FAIL: %0d meetings, %0d errors, %0d of %0d cases complete",
                     page_meeting::total_meetings(), errors, complete, cases);
        $finish;
    end

    // Run time bound
    initial begin
        #(3ms);
        $display("ERROR: run time bound reached");
        $display("MEETING FAIL: run time bound reached");
        $finish;
    end

endmodule
