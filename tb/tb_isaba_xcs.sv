// ----------------------------------------------------------------------------
// tb_isaba_xcs.sv    Self-checking testbench of the slot scheduler
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_isaba_xcs;

    import xcs_reference::*;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    real core_period = 7.2727;
    real fab_period = 12.860;
    real ring_period = 40.0;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic fab_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;
    bit fab_clock_enable = 1'b1;
    localparam int QUEUE_DEPTH = 48;
    int fabric_rows = 2;
    int fabric_multiframe = 0;
    int fabric_position = 0;

    // Fabric cycles from one fab_mfp to the next
    function automatic int multiframe_length();
        return fabric_multiframe > 0 ? fabric_multiframe : fabric_rows * 256;
    endfunction

    longint core_cycle = 0;
    longint fab_cycle = 0;
    longint ring_cycle = 0;

    // Stimulus changes 1 ns after the edge that launches it, so no input moves on a sampling edge.
    // last rising edge of each clock, for the reset phase sweep
    realtime clock_rise[3] = '{0.0, 0.0, 0.0};

    always begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
        if (core_clk)
            clock_rise[0] = $realtime;
    end

    // A stopped fabric clock rests low. A phase step lengthens one low phase.
    real fab_delay = 0.0;

    always begin
        #(fab_period / 2.0);
        if (fab_clock_enable || fab_clk)
            fab_clk = ~fab_clk;
        if (fab_clk) begin
            clock_rise[1] = $realtime;
        end else if (fab_delay > 0.0) begin
            #(fab_delay);
            fab_delay = 0.0;
        end
    end

    always begin
        #(ring_period / 2.0);
        ring_clk = ~ring_clk;
        if (ring_clk)
            clock_rise[2] = $realtime;
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        req_valid = 1'b0;
    logic        req_ready;
    logic [31:0] req_data = '0;
    logic        req_done_valid;
    logic [5:0]  req_done_tag;
    logic [2:0]  req_done_status;
    logic [7:0]  req_done_slot;
    logic [7:0]  req_done_alt;
    logic        cmd_valid;
    logic        cmd_ready = 1'b0;
    logic [31:0] cmd_data;
    logic [7:0]  fab_slot = '0;
    logic        fab_mfp = 1'b0;
    logic [95:0] fab_map;
    logic        fab_page;
    logic [7:0]  ring_in_data = '0;
    logic        ring_in_frame = 1'b0;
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
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Checks and their trigger counts
    // ========================================================================

    typedef enum int {
        C_CORE_RESET_OUTPUTS,
        C_INIT_LENGTH,
        C_READY_WHEN_ROOM,
        C_QUEUE_BOUND,
        C_COMPLETION,
        C_COMMAND,
        C_COMMAND_STABLE,
        C_COMMIT_PAGE,
        C_COMMIT_OUTCOME,
        C_SWITCHES_REALISED,
        C_SERVICE_BOUND,
        C_MAP_WORD,
        C_FLIP_BOUNDARY,
        C_FLIP_NO_COMMAND,
        C_FAB_RESET_OUTPUTS,
        C_RING_SYMBOL,
        C_RING_RESET_OUTPUTS,
        C_RING_READ,
        C_STATUS_READ,
        C_COUNTER_READ,
        C_TIMEOUT_APPLIED,
        C_TIMEOUT_CYCLE,
        C_RESET_PHASE,
        C_PROGRESS_REQUESTS,
        C_PROGRESS_COMMANDS,
        C_PROGRESS_FLIP,
        C_SCAN_OUT,
        C_VECTORS,
        C_RESET_FLIP_OUTCOME,
        C_RESET_FLIP_STANDBY,
        C_RESET_FLIP_BOUNDARY,
        C_RESET_FLIP_MAP,
        C_RESET_FLIP_SWEEP,
        C_COUNT
    } check_t;

    string check_name[C_COUNT] = '{
        "core_reset_outputs", "init_length", "ready_when_room", "queue_bound",
        "completion", "command", "command_stable", "commit_page", "commit_outcome",
        "switches_realised", "service_bound", "map_word", "flip_boundary",
        "flip_no_command", "fab_reset_outputs", "ring_symbol", "ring_reset_outputs",
        "ring_read", "status_read", "counter_read", "timeout_applied",
        "timeout_cycle", "reset_phase", "progress_requests", "progress_commands", "progress_flip", "scan_out", "vectors",
        "reset_flip_outcome", "reset_flip_standby", "reset_flip_boundary", "reset_flip_map", "reset_flip_sweep"
    };

    int unsigned fired[C_COUNT];
    bit enabled[C_COUNT];
    int errors = 0;

    function automatic void fire(check_t id);
        fired[id]++;
    endfunction

    int unsigned failed[C_COUNT];
    bit stop_requested = 1'b0;
    int error_limit = 200;

    function automatic void fail(check_t id, string message);
        errors++;
        failed[id]++;
        if (failed[id] <= 8)
            $display("ERROR core cycle %0d, fabric cycle %0d, ring cycle %0d, %s: %s", core_cycle, fab_cycle,
                     ring_cycle, check_name[id], message);
        if (errors >= error_limit || id == C_PROGRESS_REQUESTS || id == C_PROGRESS_COMMANDS || id == C_PROGRESS_FLIP)
            stop_requested = 1'b1;
    endfunction

    function automatic void enable(check_t id);
        enabled[id] = 1'b1;
    endfunction

    // ========================================================================
    // Reference state and expectations
    // ========================================================================

    class CommitRecord;
        Snapshot image;
        bit command_sent;
        bit target;
        bit flipped;
        bit completed;
        bit vector_valid;
        bit fab_reset_seen;
        bit [31:0] vector_command;
        bit [7:0] vector_slot;
        longint command_cycle;
        realtime command_time;
        longint accept_cycle;
        longint done_cycle;
        bit [2:0] done_status;
        bit [7:0] done_slot;

        function new();
            image = null;
            command_sent = 1'b0;
            target = 1'b0;
            flipped = 1'b0;
            completed = 1'b0;
            vector_valid = 1'b0;
            fab_reset_seen = 1'b0;
            vector_command = '0;
            vector_slot = '0;
            command_cycle = 0;
            command_time = 0.0;
            accept_cycle = 0;
            done_cycle = 0;
            done_status = '0;
            done_slot = '0;
        endfunction
    endclass

    typedef struct {
        bit [5:0]  tag;
        bit [2:0]  status;
        bit [7:0]  slot;
        bit [7:0]  alt;
        bit        commit;
        bit        measured;
        bit        recolor;
        longint    accept_cycle;
        int        commit_id;
    } expected_done_t;

    typedef struct {
        bit [31:0] word;
        bit        commit;
        int        commit_id;
    } expected_command_t;

    Scheduler reference = new();
    CommitRecord commit_records[$];
    CommitRecord pending_flip = null;
    int commits_sent = 0;
    expected_done_t expected_done[$];
    expected_command_t expected_commands[$];

    // A simulator may evaluate both sides of && on class handles, so null tests stand alone.
    function automatic bit flip_busy();
        if (pending_flip == null)
            return 1'b0;
        return !pending_flip.completed;
    endfunction

    function automatic bit flip_requested(logic page);
        if (pending_flip == null)
            return 1'b0;
        return pending_flip.command_sent && pending_flip.target === page;
    endfunction

    // fabric reset in a first flip
    bit reset_flip_watch = 1'b0;
    int reset_flip_case = -1;
    int page_changes = 0;
    CommitRecord map_watch = null;
    int map_watch_words = 0;

    int outstanding = 0;
    int outstanding_before = 0;
    bit core_init = 1'b1;
    longint core_release_cycle = 0;
    bit timeouts_allowed = 1'b0;
    bit core_active_page = 1'b0;
    longint page_unsure_until = 0;
    longint fab_reset_cycle = -100000;
    bit rewrite_after_commit = 1'b0;

    // counters mirrored from completions
    int unsigned count_requests = 0;
    int unsigned count_recolors = 0;
    int unsigned count_timeouts = 0;

    // figures
    int worst_service = 0;
    int service_samples = 0;
    longint last_done_cycle = 0;
    longint ready_low_cycle = 0;
    longint first_add_cycle = -1;
    longint last_add_done_cycle = 0;
    longint last_commit_cycles = 0;
    int flips_seen = 0;
    int timeouts_seen = 0;
    int recolors_seen = 0;
    int longest_path = 0;

    // progress windows
    int request_window = 6000;
    int command_window = 6000;
    int flip_bound = 2000;

    // ========================================================================
    // Vectors from the Python model
    // ========================================================================

    localparam int VECTOR_DEPTH = 16384;
    localparam bit [7:0] KIND_REQUEST = 8'h01;
    localparam bit [7:0] KIND_COMPLETION = 8'h02;
    localparam bit [7:0] KIND_COMMAND = 8'h03;
    localparam bit [7:0] KIND_MAP = 8'h04;
    localparam bit [7:0] KIND_ACTION = 8'h10;
    localparam bit [7:0] KIND_END = 8'hFF;

    bit [103:0] vectors[VECTOR_DEPTH];
    bit vectors_active = 1'b0;
    bit vectors_list_commands = 1'b0;
    int vector_completion = 0;
    int vector_command = 0;
    int vector_map = 0;

    function automatic int next_vector(int from, bit [7:0] kind);
        int k;
        k = from;
        while (k < VECTOR_DEPTH && vectors[k][103:96] != kind && vectors[k][103:96] != KIND_END)
            k++;
        return k;
    endfunction

    function automatic bit [31:0] command_hash(bit [31:0] words[$]);
        bit [31:0] value;
        value = '0;
        foreach (words[k])
            value = {value[26:0], value[31:27]} ^ words[k];
        return value;
    endfunction

    function automatic void vector_check_command(bit [31:0] word);
        if (!vectors_list_commands)
            return;
        vector_command = next_vector(vector_command, KIND_COMMAND);
        fire(C_VECTORS);
        if (vectors[vector_command][103:96] != KIND_COMMAND || vectors[vector_command][31:0] != word)
            fail(C_VECTORS, $sformatf("reference command %08h, model vector %026h", word, vectors[vector_command]));
        vector_command++;
    endfunction

    function automatic void vector_check_request(bit [31:0] word);
        bit [95:0] entry;
        vector_completion = next_vector(vector_completion, KIND_COMPLETION);
        entry = vectors[vector_completion][95:0];
        fire(C_VECTORS);
        if (vectors[vector_completion][103:96] != KIND_COMPLETION ||
            (!reference.is_commit && entry[24:0] != {reference.tag, reference.status, reference.slot, reference.alt}) ||
            (reference.is_commit && entry[24:16] != {reference.tag, reference.status}) ||
            (!reference.is_commit && entry[47:32] != reference.commands.size()) ||
            (!reference.is_commit && entry[95:64] != command_hash(reference.commands)))
            fail(C_VECTORS, $sformatf("request %08h: reference %h %0d %0d %0d, model vector %026h",
                                      word, reference.tag, reference.status, reference.slot, reference.alt,
                                      vectors[vector_completion]));
        vector_completion++;
        if (!reference.is_commit) begin
            foreach (reference.commands[k])
                vector_check_command(reference.commands[k]);
        end
    endfunction

    function automatic void vector_check_map(Snapshot image);
        for (int m = 0; m < ADDRESSES; m++) begin
            vector_map = next_vector(vector_map, KIND_MAP);
            fire(C_VECTORS);
            if (vectors[vector_map][103:96] != KIND_MAP || vectors[vector_map][95:0] != image.words[m])
                fail(C_VECTORS, $sformatf("committed word of slot %0d differs from the model", m));
            vector_map++;
        end
    endfunction

    // ========================================================================
    // Port time switches
    // ========================================================================

    int switch_input[PORTS][2][ADDRESSES];
    int switch_output[PORTS][2][ADDRESSES];
    bit switch_active = 1'b0;
    bit switch_copy_toggle = 1'b0;
    bit switch_copy_seen = 1'b0;
    int switch_copy_busy = 0;

    function automatic void switches_clear();
        for (int p = 0; p < PORTS; p++)
            for (int g = 0; g < 2; g++)
                for (int m = 0; m < ADDRESSES; m++) begin
                    switch_input[p][g][m] = -1;
                    switch_output[p][g][m] = -1;
                end
    endfunction

    function automatic void switches_apply(bit [31:0] word);
        int standby;
        int slot_a;
        int slot_b;
        int held;
        standby = !switch_active;
        case (word[31:29])
            3'b001: begin
                if (word[28])
                    switch_output[word[27:24]][standby][word[23:16]] = word[15:8];
                else
                    switch_input[word[27:24]][standby][word[23:16]] = word[15:8];
            end
            3'b010: begin
                slot_a = word[15:8];
                slot_b = word[7:0];
                if (word[28]) begin
                    held = switch_input[word[26:23]][standby][slot_a];
                    switch_input[word[26:23]][standby][slot_a] = switch_input[word[26:23]][standby][slot_b];
                    switch_input[word[26:23]][standby][slot_b] = held;
                end
                if (word[27]) begin
                    held = switch_output[word[22:19]][standby][slot_a];
                    switch_output[word[22:19]][standby][slot_a] = switch_output[word[22:19]][standby][slot_b];
                    switch_output[word[22:19]][standby][slot_b] = held;
                end
            end
            3'b011: begin
                switch_input[word[26:23]][standby][word[15:8]] = -1;
                switch_output[word[22:19]][standby][word[15:8]] = -1;
            end
            3'b100: begin
                for (int p = 0; p < PORTS; p++)
                    for (int m = 0; m < ADDRESSES; m++) begin
                        switch_input[p][standby][m] = -1;
                        switch_output[p][standby][m] = -1;
                    end
            end
            default: ;
        endcase
    endfunction

    // The switches flip on the fabric edge that shows the new fab_page.
    always @(posedge fab_clk) begin
        if (fab_page !== switch_active && (fab_page === 1'b0 || fab_page === 1'b1)) begin
            switch_active = fab_page;
            for (int p = 0; p < PORTS; p++)
                for (int m = 0; m < ADDRESSES; m++) begin
                    switch_input[p][!switch_active][m] = switch_input[p][switch_active][m];
                    switch_output[p][!switch_active][m] = switch_output[p][switch_active][m];
                end
            switch_copy_toggle = !switch_copy_toggle;
        end
    end

    function automatic void check_switches(CommitRecord record);
        int expected_input;
        int page;
        page = record.target;
        fire(C_SWITCHES_REALISED);
        if (switch_active != record.target) begin
            fail(C_SWITCHES_REALISED, "switches are not on the committed page");
            return;
        end
        for (int m = 0; m < ADDRESSES; m++) begin
            for (int p = 0; p < PORTS; p++) begin
                expected_input = -1;
                for (int o = 0; o < PORTS; o++) begin
                    if (record.image.select[m][o] == p)
                        expected_input = record.image.input_timeslot[m][o];
                end
                if (switch_input[p][page][m] != expected_input)
                    fail(C_SWITCHES_REALISED, $sformatf("input switch %0d slot %0d holds %0d, model %0d",
                                                        p, m, switch_input[p][page][m], expected_input));
                if (switch_output[p][page][m] != (record.image.select[m][p] >= 0 ?
                                                  record.image.output_timeslot[m][p] : -1))
                    fail(C_SWITCHES_REALISED, $sformatf("output switch %0d slot %0d holds %0d",
                                                        p, m, switch_output[p][page][m]));
            end
        end
    endfunction

    // ========================================================================
    // Command link ready
    // ========================================================================

    bit command_hold = 1'b0;
    bit commit_hold_enable = 1'b0;
    int commit_hold = 0;
    bit commit_hold_seen = 1'b0;
    int ready_percent = 100;
    int ready_burst = 0;
    bit ready_random = 1'b1;

    always @(posedge core_clk) begin
        if (switch_copy_toggle != switch_copy_seen) begin
            switch_copy_seen = switch_copy_toggle;
            switch_copy_busy = 16;
        end else if (switch_copy_busy > 0) begin
            switch_copy_busy--;
        end
        if (ready_burst > 0) begin
            ready_burst--;
        end else begin
            ready_random = ($urandom_range(99) < ready_percent);
            ready_burst = ready_percent >= 100 ? 0 : $urandom_range(12);
        end
        // An offered COMMIT is held for more than a multiframe, so an early flip would show.
        if (commit_hold > 0) begin
            commit_hold--;
        end else if (commit_hold_enable && cmd_valid === 1'b1 && cmd_data[31:29] == 3'b101 && !commit_hold_seen) begin
            commit_hold = int'(multiframe_length() * fab_period / core_period) + 300;
            commit_hold_seen = 1'b1;
        end
        if (cmd_valid === 1'b1 && cmd_ready && cmd_data[31:29] == 3'b101)
            commit_hold_seen = 1'b0;
        cmd_ready <= #(1ns) !command_hold && switch_copy_busy == 0 && ready_random && commit_hold == 0;
    end

    // ========================================================================
    // Core-side monitor
    // ========================================================================

    logic prev_cmd_valid = 1'b0;
    logic prev_cmd_ready = 1'b0;
    logic [31:0] prev_cmd_data = '0;
    bit prev_room = 1'b0;

    function automatic void core_reset_flush();
        expected_done.delete();
        expected_commands.delete();
        reference.reset();
        outstanding = 0;
        count_requests = 0;
        count_recolors = 0;
        count_timeouts = 0;
        core_init = 1'b1;
        expected_commands.push_back('{word: CLEAR_ALL_COMMAND, commit: 1'b0, commit_id: 0});
        if (vectors_active)
            vector_check_command(CLEAR_ALL_COMMAND);
        page_unsure_until = core_cycle + 2000;
    endfunction

    always @(negedge core_rst_n) begin
        core_reset_flush();
    end

    function automatic void accept_request(bit [31:0] word);
        expected_done_t done;
        CommitRecord record;
        reference.serve(word);
        if (vectors_active)
            vector_check_request(word);
        done.tag = reference.tag;
        done.status = reference.status;
        done.slot = reference.slot;
        done.alt = reference.alt;
        done.commit = reference.is_commit;
        done.measured = word[31:30] == 2'b01 || word[31:30] == 2'b10;
        done.recolor = reference.status == STATUS_OK && word[31:30] == 2'b01 && reference.alt != 8'd255;
        done.accept_cycle = core_cycle;
        done.commit_id = 0;
        if (done.recolor && reference.path_steps > longest_path)
            longest_path = reference.path_steps;
        if (word[31:30] == 2'b01 && first_add_cycle < 0)
            first_add_cycle = core_cycle;
        if (reference.is_commit) begin
            record = new();
            record.image = reference.snapshot();
            record.accept_cycle = core_cycle;
            commit_records.push_back(record);
            done.commit_id = commit_records.size() - 1;
            expected_commands.push_back('{word: 32'hA000_0000, commit: 1'b1, commit_id: done.commit_id});
            if (vectors_active) begin
                record.vector_valid = 1'b1;
                record.vector_slot = vectors[vector_completion - 1][15:8];
                if (vectors_list_commands) begin
                    vector_command = next_vector(vector_command, KIND_COMMAND);
                    record.vector_command = vectors[vector_command][31:0];
                    vector_command++;
                end else begin
                    record.vector_command = commit_command(record.vector_slot[0]);
                end
                vector_check_map(record.image);
            end
        end else begin
            foreach (reference.commands[k])
                expected_commands.push_back('{word: reference.commands[k], commit: 1'b0, commit_id: 0});
        end
        expected_done.push_back(done);
        outstanding++;
        fire(C_QUEUE_BOUND);
        if (outstanding > QUEUE_DEPTH + 1)
            fail(C_QUEUE_BOUND, $sformatf("%0d requests outstanding, more than the queue and the engine hold",
                                          outstanding));
    endfunction

    function automatic void complete_request();
        expected_done_t done;
        CommitRecord record;
        longint start;
        fire(C_COMPLETION);
        if (expected_done.size() == 0) begin
            fail(C_COMPLETION, $sformatf("completion tag %0d without an outstanding request", req_done_tag));
            return;
        end
        done = expected_done.pop_front();
        outstanding--;
        count_requests++;
        if (!done.commit) begin
            if (req_done_tag !== done.tag || req_done_status !== done.status ||
                req_done_slot !== done.slot || req_done_alt !== done.alt)
                fail(C_COMPLETION, $sformatf("completion %0d/%0d/%0d/%0d, expected tag %0d status %0d slot %0d alt %0d",
                                             req_done_tag, req_done_status, req_done_slot, req_done_alt,
                                             done.tag, done.status, done.slot, done.alt));
            if (done.recolor) begin
                count_recolors++;
                recolors_seen++;
            end
            if (done.measured) begin
                // The bound does not cover a request queued behind a standby rewrite after a fabric reset,
                // which waits behind a COMMIT that the reset met.
                start = done.accept_cycle > last_done_cycle ? done.accept_cycle : last_done_cycle;
                if (ready_low_cycle < start && fab_reset_cycle < start - 400 && !rewrite_after_commit) begin
                    service_samples++;
                    if (core_cycle - start > worst_service)
                        worst_service = core_cycle - start;
                    fire(C_SERVICE_BOUND);
                    if (core_cycle - start > 48)
                        fail(C_SERVICE_BOUND, $sformatf("request tag %0d took %0d cycles", done.tag,
                                                        core_cycle - start));
                end
            end
            if (req_data[31:30] != 2'b11 && done.status != STATUS_BAD_REQUEST)
                last_add_done_cycle = core_cycle;
            rewrite_after_commit = 1'b0;
        end else begin
            record = commit_records[done.commit_id];
            record.completed = 1'b1;
            rewrite_after_commit = record.fab_reset_seen;
            record.done_cycle = core_cycle;
            record.done_status = req_done_status;
            record.done_slot = req_done_slot;
            fire(C_COMMIT_OUTCOME);
            last_commit_cycles = core_cycle - record.accept_cycle;
            if (!record.command_sent) begin
                fail(C_COMMIT_OUTCOME, "commit completed before its COMMIT command was sent");
            end else if (req_done_tag !== done.tag || req_done_alt !== 8'd255) begin
                fail(C_COMMIT_OUTCOME, $sformatf("commit completion tag %0d alt %0d, expected tag %0d",
                                                 req_done_tag, req_done_alt, done.tag));
            end else if (req_done_status === STATUS_OK && record.fab_reset_seen) begin
                // A flip that a fabric reset cleared after its acknowledge still completes on its target.
                if (req_done_slot !== {7'd0, record.target})
                    fail(C_COMMIT_OUTCOME, $sformatf("commit OK across a fabric reset reports page %0d, target %0d",
                                                     req_done_slot, record.target));
            end else if (req_done_status === STATUS_OK) begin
                if (!record.flipped && fabric_resolve_on_completion(record) == 0)
                    fail(C_COMMIT_OUTCOME, "commit completed OK but the fabric never changed page");
                if (req_done_slot !== {7'd0, record.target})
                    fail(C_COMMIT_OUTCOME, $sformatf("commit OK reports page %0d, target %0d",
                                                     req_done_slot, record.target));
            end else if (req_done_status === STATUS_FLIP_TIMEOUT) begin
                count_timeouts++;
                timeouts_seen++;
                if (!timeouts_allowed)
                    fail(C_COMMIT_OUTCOME, "FLIP_TIMEOUT with the fabric delivering its boundaries");
                if (req_done_slot !== {7'd0, record.flipped ? record.target : !record.target})
                    fail(C_COMMIT_OUTCOME, $sformatf("FLIP_TIMEOUT reports page %0d, the fabric %s",
                                                     req_done_slot, record.flipped ? "flipped" : "did not flip"));
            end else begin
                fail(C_COMMIT_OUTCOME, $sformatf("commit completed with status %0d", req_done_status));
            end
            if (record.vector_valid) begin
                fire(C_VECTORS);
                if (req_done_slot !== record.vector_slot)
                    fail(C_VECTORS, $sformatf("commit completed on page %0d, the model on %0d", req_done_slot,
                                              record.vector_slot));
            end
            if (record.flipped)
                flips_seen++;
            if (record.flipped && !record.fab_reset_seen)
                check_switches(record);
            if (pending_flip == record)
                pending_flip = null;
            core_active_page = req_done_slot[0];
        end
        last_done_cycle = core_cycle;
    endfunction

    function automatic void transfer_command();
        expected_command_t expected;
        CommitRecord record;
        fire(C_COMMAND);
        if (expected_commands.size() == 0) begin
            fail(C_COMMAND, $sformatf("command %08h with none expected", cmd_data));
            return;
        end
        expected = expected_commands.pop_front();
        if (expected.commit) begin
            record = commit_records[expected.commit_id];
            fire(C_COMMIT_PAGE);
            if (cmd_data[31:1] !== 31'h5000_0000) begin
                fail(C_COMMAND, $sformatf("command %08h where COMMIT was expected", cmd_data));
            end else if (cmd_data[0] !== !fab_page && core_cycle - fab_reset_cycle > 200) begin
                fail(C_COMMIT_PAGE, $sformatf("COMMIT names page %0d while page %0d is active",
                                              cmd_data[0], fab_page));
            end
            if (reset_flip_watch) begin
                fire(C_RESET_FLIP_STANDBY);
                if (cmd_data[0] !== !fab_page)
                    fail(C_RESET_FLIP_STANDBY, $sformatf("COMMIT names page %0d, which fab_page shows, after fabric reset case %0d",
                                                         cmd_data[0], reset_flip_case));
            end
            if (record.vector_valid) begin
                fire(C_VECTORS);
                if (cmd_data !== record.vector_command)
                    fail(C_VECTORS, $sformatf("COMMIT %08h, the model sent %08h", cmd_data, record.vector_command));
            end
            record.target = cmd_data[0];
            record.command_sent = 1'b1;
            record.command_cycle = core_cycle;
            record.command_time = $realtime;
            pending_flip = record;
            commits_sent++;
        end else if (cmd_data !== expected.word) begin
            fail(C_COMMAND, $sformatf("command %08h, expected %08h", cmd_data, expected.word));
        end
        if (expected.word == CLEAR_ALL_COMMAND && flip_busy()) begin
            pending_flip.completed = 1'b1;
            pending_flip = null;
        end
        switches_apply(cmd_data);
    endfunction

    int request_idle = 0;
    int command_idle = 0;

    always @(posedge core_clk) begin
        core_cycle++;
        if (!cmd_ready)
            ready_low_cycle = core_cycle;
        if (core_rst_n !== 1'b1) begin
            // From a random start a domain reset that is already low has no falling edge, so the
            // outputs are judged from the second edge of the run.
            fire(C_CORE_RESET_OUTPUTS);
            if (core_cycle > 1 && (req_ready !== 1'b0 || req_done_valid !== 1'b0 || cmd_valid !== 1'b0))
                fail(C_CORE_RESET_OUTPUTS, $sformatf("req_ready %b, req_done_valid %b, cmd_valid %b in core reset",
                                                     req_ready, req_done_valid, cmd_valid));
            core_release_cycle = core_cycle;
            core_init = 1'b1;
            prev_cmd_valid = 1'b0;
            prev_room = 1'b0;
            request_idle = 0;
            command_idle = 0;
        end else begin
            fire(C_SCAN_OUT);
            if (scan_out !== 8'h00)
                fail(C_SCAN_OUT, "scan_out is not low in functional operation");

            // completion
            if (req_done_valid === 1'b1)
                complete_request();
            else if (req_done_valid !== 1'b0)
                fail(C_COMPLETION, "req_done_valid unknown");

            // command link
            if (prev_cmd_valid && !prev_cmd_ready) begin
                fire(C_COMMAND_STABLE);
                if (cmd_valid !== 1'b1 || cmd_data !== prev_cmd_data)
                    fail(C_COMMAND_STABLE, "command withdrawn or changed before it was accepted");
            end
            if (cmd_valid === 1'b1 && cmd_ready)
                transfer_command();
            else if (cmd_valid !== 1'b0 && cmd_valid !== 1'b1)
                fail(C_COMMAND, "cmd_valid unknown");
            prev_cmd_valid = cmd_valid === 1'b1;
            prev_cmd_ready = cmd_ready;
            prev_cmd_data = cmd_data;

            // request link
            if (core_init && core_cycle - core_release_cycle == 1000) begin
                fire(C_INIT_LENGTH);
                fail(C_INIT_LENGTH, "req_ready still low 1,000 cycles after core reset");
                stop_requested = 1'b1;
            end
            if (req_ready === 1'b1 && core_init) begin
                fire(C_INIT_LENGTH);
                if (core_cycle - core_release_cycle < 256)
                    fail(C_INIT_LENGTH, $sformatf("req_ready rose %0d cycles after core reset",
                                                  core_cycle - core_release_cycle));
                core_init = 1'b0;
            end
            if (!core_init) begin
                if (prev_room && outstanding < QUEUE_DEPTH) begin
                    fire(C_READY_WHEN_ROOM);
                    if (req_ready !== 1'b1)
                        fail(C_READY_WHEN_ROOM, $sformatf("req_ready low with %0d requests outstanding", outstanding));
                end
                prev_room = outstanding < QUEUE_DEPTH;
            end
            if (req_valid && req_ready === 1'b1)
                accept_request(req_data);
            else if (req_ready !== 1'b0 && req_ready !== 1'b1)
                fail(C_READY_WHEN_ROOM, "req_ready unknown");

            // progress
            if (outstanding > 0) begin
                fire(C_PROGRESS_REQUESTS);
                request_idle = (req_done_valid === 1'b1) ? 0 : request_idle + 1;
                if (request_idle == request_window)
                    fail(C_PROGRESS_REQUESTS, $sformatf("%0d requests outstanding and none completed in %0d cycles",
                                                        outstanding, request_window));
            end else begin
                request_idle = 0;
            end
            if (expected_commands.size() > 0 && cmd_ready) begin
                fire(C_PROGRESS_COMMANDS);
                command_idle = (cmd_valid === 1'b1) ? 0 : command_idle + 1;
                if (command_idle == command_window)
                    fail(C_PROGRESS_COMMANDS, $sformatf("%0d commands awaited and none offered in %0d ready cycles",
                                                        expected_commands.size(), command_window));
            end else if (expected_commands.size() == 0) begin
                command_idle = 0;
            end
            // A fabric reset restarts the wait for the flip. Its release can come one cycle late through
            // the reset synchronizer and miss a fab_mfp right after it (section 8.1).
            if (flip_busy()) begin
                fire(C_PROGRESS_FLIP);
                if (core_cycle - (pending_flip.command_cycle > fab_reset_cycle ? pending_flip.command_cycle :
                                  fab_reset_cycle) == flip_bound)
                    fail(C_PROGRESS_FLIP, $sformatf("commit not complete %0d cycles after its COMMIT or the last fabric reset",
                                                    flip_bound));
            end
        end
    end

    // ========================================================================
    // Fabric model and map checker
    // ========================================================================

    bit fabric_random_row = 1'b0;
    bit fabric_mfp_enable = 1'b1;
    bit fabric_mfp_force = 1'b0;
    int fabric_mfp_every = 0;
    int fabric_address = 0;
    int fabric_row = 0;
    longint mfp_launch_count = 0;

    bit [7:0] launch_slot[4];
    bit launch_mfp[4];
    bit launch_live[4];

    bit expect_valid = 1'b0;
    Snapshot expect_image = null;
    bit previous_page = 1'b0;
    bit ambiguous = 1'b0;
    bit candidate_valid = 1'b0;
    bit candidate_invalid = 1'b0;
    CommitRecord ambiguous_record = null;

    function automatic void fabric_flip(CommitRecord record, bit check_boundary);
        fire(C_FLIP_NO_COMMAND);
        if (!record.command_sent || cmd_valid === 1'b1)
            fail(C_FLIP_NO_COMMAND, "page flip while a command of the batch is unsent");
        expect_valid = 1'b1;
        expect_image = record.image;
        record.flipped = 1'b1;
        ambiguous = 1'b0;
    endfunction

    function automatic int fabric_resolve_on_completion(CommitRecord record);
        if (ambiguous && ambiguous_record == record && candidate_valid) begin
            fabric_flip(record, 1'b0);
            return 1;
        end
        return 0;
    endfunction

    always @(posedge fab_clk) begin
        logic [95:0] word;
        logic page;
        bit [95:0] expected;
        bit [95:0] candidate;
        int s;
        fab_cycle++;
        word = fab_map;
        page = fab_page;

        if (fab_rst_n !== 1'b1) begin
            fire(C_FAB_RESET_OUTPUTS);
            if (fab_cycle > 1 && (word !== '0 || page !== 1'b0))
                fail(C_FAB_RESET_OUTPUTS, "fab_map or fab_page not cleared in fabric reset");
            expect_valid = 1'b0;
            ambiguous = 1'b0;
            previous_page = 1'b0;
            fab_reset_cycle = core_cycle;
            if (flip_busy())
                pending_flip.fab_reset_seen = 1'b1;
        end else if (launch_live[3]) begin
            s = launch_slot[3];

            // boundary
            // An undecided page state stays undecided across boundaries until a word tells the two apart.
            if (page !== previous_page) begin
                page_changes++;
                fire(C_FLIP_BOUNDARY);
                if (!launch_mfp[3])
                    fail(C_FLIP_BOUNDARY, $sformatf("fab_page changed on slot %0d, which carried no fab_mfp", s));
                if (!flip_requested(page))
                    fail(C_FLIP_BOUNDARY, "fab_page changed with no flip requested");
                else
                    fabric_flip(pending_flip, 1'b1);
            end else if (launch_mfp[3] && !expect_valid && flip_requested(page)) begin
                candidate = s < SLOTS ? pending_flip.image.words[s] : '0;
                if (word === candidate && candidate != '0) begin
                    fire(C_FLIP_BOUNDARY);
                    fabric_flip(pending_flip, 1'b1);
                end else if (word === '0 && candidate == '0) begin
                    ambiguous = 1'b1;
                    candidate_valid = 1'b1;
                    candidate_invalid = 1'b1;
                    ambiguous_record = pending_flip;
                end
            end
            previous_page = page;

            // word
            fire(C_MAP_WORD);
            if (ambiguous) begin
                candidate = s < SLOTS ? ambiguous_record.image.words[s] : '0;
                candidate_valid = candidate_valid && word === candidate;
                candidate_invalid = candidate_invalid && word === '0;
                if (!candidate_valid && !candidate_invalid) begin
                    fail(C_MAP_WORD, $sformatf("slot %0d word %024h matches neither page state", s, word));
                    ambiguous = 1'b0;
                end else if (!candidate_invalid) begin
                    fire(C_FLIP_BOUNDARY);
                    fabric_flip(ambiguous_record, 1'b0);
                end else if (!candidate_valid) begin
                    ambiguous = 1'b0;
                end
            end else begin
                expected = (expect_valid && s < SLOTS) ? expect_image.words[s] : '0;
                if (word !== expected)
                    fail(C_MAP_WORD, $sformatf("slot %0d word %024h, expected %024h (page %0d%s)", s, word,
                                               expected, page, expect_valid ? "" : ", no valid page"));
            end

            // words after the flip that follows a fabric reset case
            if (map_watch != null && map_watch_words > 0) begin
                map_watch_words--;
                fire(C_RESET_FLIP_MAP);
                candidate = s < SLOTS ? map_watch.image.words[s] : '0;
                if (word !== candidate)
                    fail(C_RESET_FLIP_MAP, $sformatf("slot %0d word %024h after fabric reset case %0d, committed %024h",
                                                     s, word, reset_flip_case, candidate));
            end
        end

        // launch
        for (int k = 3; k > 0; k--) begin
            launch_slot[k] = launch_slot[k-1];
            launch_mfp[k] = launch_mfp[k-1];
            launch_live[k] = launch_live[k-1];
        end
        if (fabric_mfp_force) begin
            fabric_address = 0;
            fabric_row = 0;
            fabric_position = 0;
        end
        launch_mfp[0] = fabric_mfp_force ||
                        (fabric_mfp_enable && fabric_address == 0 && fabric_row == 0) ||
                        (fabric_mfp_every > 0 && fabric_address % fabric_mfp_every == 0);
        launch_slot[0] = (fabric_random_row && fabric_row == 1) ? 8'($urandom_range(255)) : 8'(fabric_address);
        if (launch_mfp[0])
            launch_slot[0] = 8'(fabric_address);
        launch_live[0] = 1'b1;
        fabric_mfp_force = 1'b0;
        if (launch_mfp[0])
            mfp_launch_count++;
        fab_slot <= #(1ns) launch_slot[0];
        fab_mfp <= #(1ns) launch_mfp[0];
        fabric_address = fabric_address + 1;
        if (fabric_address == ADDRESSES) begin
            fabric_address = 0;
            fabric_row = fabric_row + 1 >= fabric_rows ? 0 : fabric_row + 1;
        end

        // A multiframe that is no whole number of rows restarts the addresses at its marker.
        if (fabric_multiframe > 0) begin
            fabric_position = (fabric_position + 1) % fabric_multiframe;
            fabric_address = fabric_position % ADDRESSES;
            fabric_row = fabric_position < ADDRESSES ? 0 : 1;
        end
    end

    // A fabric reset moves fab_page at once, before a fabric edge can see it.
    always @(negedge fab_rst_n) begin
        fab_reset_cycle = core_cycle;
    end

    // ========================================================================
    // Configuration ring
    // ========================================================================

    typedef struct {
        bit [7:0] data;
        bit       frame;
    } symbol_t;

    localparam int HISTORY = 128;
    localparam int READ_WINDOW = 72;
    localparam bit [31:0] ID_VALUE = 32'h4958_0100;
    localparam bit [31:0] FLIP_TIMEOUT_RESET = 32'h0002_0000;

    symbol_t ring_queue[$];
    int ring_since_release = 0;
    bit [31:0] flip_timeout_value = FLIP_TIMEOUT_RESET;
    longint flip_timeout_written = 0;
    realtime flip_timeout_time = 0.0;
    int reads_done = 0;
    int ring_frames_out = 0;

    // counters and status as the ring may see them
    int unsigned history_requests[HISTORY];
    int unsigned history_recolors[HISTORY];
    int unsigned history_timeouts[HISTORY];
    bit [5:0] history_allow0[HISTORY];
    bit [5:0] history_allow1[HISTORY];
    bit history_fresh[HISTORY];
    bit ring_frame_at_release = 1'b0;
    bit ring_frame_last = 1'b0;
    bit [5:0] status_allow0 = '0;
    bit [5:0] status_allow1 = '0;

    // node models: state after the symbol sampled on the previous edge
    // The pin's release reaches the node through a two-stage reset synchronizer, which can take it
    // one ring cycle late (Isaba-XCS Interface Specification, section 8.1). One model releases the
    // node on the third ring edge after the pin and one on the fourth. A model that the ports
    // contradict is dropped while the other still agrees, so both timings pass and no other.
    localparam int RELEASES = 2;

    typedef struct {
        bit alive;
        bit live;
        bit frame;
        bit [7:0] data;
        bit in_frame;
        int position;
        bit addressed;
        bit write;
        bit [6:0] index;
        bit [31:0] bytes;
        bit [31:0] read_bytes;
        bit passing;
        bit [31:0] timeout;
    } node_t;

    typedef struct {
        int model;
        check_t id;
        string text;
    } finding_t;

    node_t node[RELEASES];
    bit node_fired[RELEASES][C_COUNT];
    bit node_read[RELEASES];
    bit node_wrote[RELEASES];
    finding_t ring_findings[$];

    // status allowances, gathered every core cycle
    always @(posedge core_clk) begin
        bit commit_busy;
        commit_busy = flip_busy();
        status_allow1[0] |= !core_init && core_rst_n;
        status_allow0[0] |= core_init || !core_rst_n;
        if (commit_busy || core_cycle < page_unsure_until || core_cycle - fab_reset_cycle < 2000) begin
            status_allow0[1] |= 1'b1;
            status_allow1[1] |= 1'b1;
        end else begin
            status_allow0[1] |= !core_active_page;
            status_allow1[1] |= core_active_page;
        end
        status_allow0[2] |= !expect_valid || ambiguous;
        status_allow1[2] |= expect_valid || ambiguous;
        // The core's copies of page-valid and of the flip request restart at 0 with a core reset.
        if (core_init || core_rst_n !== 1'b1) begin
            status_allow0[2] |= 1'b1;
            status_allow0[3] |= 1'b1;
        end
        status_allow1[3] |= commit_busy;
        if (commit_busy) begin
            if (pending_flip.flipped || core_cycle - pending_flip.command_cycle <= 16)
                status_allow0[3] |= 1'b1;
        end else begin
            status_allow0[3] |= 1'b1;
        end
        status_allow0[4] |= 1'b1;
        status_allow0[5] |= outstanding > 0;
        status_allow1[5] |= outstanding <= 1;
    end

    // Read-only registers show their reset value for a few cycles after a ring reset.
    // Counters move several times per ring cycle, so a value between two recent samples is recent too.
    function automatic bit in_history(int unsigned history[HISTORY], int unsigned value);
        int unsigned low;
        int unsigned high;
        low = history[ring_cycle % HISTORY];
        high = low;
        for (int k = 0; k < READ_WINDOW; k++) begin
            if (history[(ring_cycle - k + HISTORY) % HISTORY] < low)
                low = history[(ring_cycle - k + HISTORY) % HISTORY];
            if (history[(ring_cycle - k + HISTORY) % HISTORY] > high)
                high = history[(ring_cycle - k + HISTORY) % HISTORY];
        end
        if (value >= low && value <= high)
            return 1'b1;
        for (int k = 0; k < READ_WINDOW; k++) begin
            if (history[(ring_cycle - k + HISTORY) % HISTORY] == value)
                return 1'b1;
            if (value == 0 && history_fresh[(ring_cycle - k + HISTORY) % HISTORY])
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic int unsigned history_value(int index, int age);
        int k;
        k = (ring_cycle - age + HISTORY) % HISTORY;
        return index == 3 ? history_requests[k] : index == 4 ? history_recolors[k] : history_timeouts[k];
    endfunction

    function automatic int unsigned history_oldest(int index);
        return history_value(index, READ_WINDOW - 1);
    endfunction

    function automatic int unsigned history_newest(int index);
        return history_value(index, 0);
    endfunction

    function automatic bit status_fresh();
        for (int k = 0; k < READ_WINDOW; k++) begin
            if (history_fresh[(ring_cycle - k + HISTORY) % HISTORY])
                return 1'b1;
        end
        return 1'b0;
    endfunction

    function automatic void note(int model, check_t id, bit failing, string message);
        node_fired[model][id] = 1'b1;
        if (failing)
            ring_findings.push_back('{model: model, id: id, text: message});
    endfunction

    function automatic void check_read(int model, bit [6:0] index, bit [31:0] value);
        bit [5:0] allow0;
        bit [5:0] allow1;
        node_read[model] = 1'b1;
        case (index)
            7'h00, 7'h01: begin
                note(model, C_RING_READ, value !== (index == 0 ? ID_VALUE : node[model].timeout),
                     $sformatf("register %0d read %08h", index, value));
            end
            7'h02: begin
                allow0 = '0;
                allow1 = '0;
                for (int k = 0; k < READ_WINDOW; k++) begin
                    allow0 |= history_allow0[(ring_cycle - k + HISTORY) % HISTORY];
                    allow1 |= history_allow1[(ring_cycle - k + HISTORY) % HISTORY];
                end
                note(model, C_STATUS_READ, value[31:6] != '0, $sformatf("STATUS %08h has unused bits set", value));
                if (value == '0 && status_fresh())
                    allow0 = '1;
                for (int b = 0; b < 6; b++) begin
                    note(model, C_STATUS_READ, (value[b] && !allow1[b]) || (!value[b] && !allow0[b]),
                         $sformatf("STATUS %08h bit %0d not seen at the ports lately", value, b));
                end
            end
            7'h03, 7'h04, 7'h05: begin
                note(model, C_COUNTER_READ,
                     !in_history(index == 3 ? history_requests : index == 4 ? history_recolors : history_timeouts, value),
                     $sformatf("counter %0d read %0d, recent values %0d to %0d", index, value,
                               history_oldest(index), history_newest(index)));
            end
            default: begin
                note(model, C_RING_READ, value != '0, $sformatf("unlisted register %0d read %08h", index, value));
            end
        endcase
    endfunction

    function automatic void node_reset();
        foreach (node[r]) begin
            node[r] = '{default: 0};
            node[r].alive = 1'b1;
            node[r].timeout = FLIP_TIMEOUT_RESET;
        end
    endfunction

    // Checks the output of one model on this edge and takes the symbol on the input.
    function automatic void node_edge(int model);
        int first;
        bit [7:0] expected;
        first = 3 + model;
        if (ring_since_release <= first)
            note(model, C_RING_RESET_OUTPUTS, ring_out_frame !== 1'b0,
                 "ring_out_frame high before the first symbol after reset");

        // output for the symbol taken on the previous edge
        if (node[model].live) begin
            expected = node[model].data;
            note(model, C_RING_SYMBOL, ring_out_frame !== node[model].frame,
                 $sformatf("ring_out_frame %b, expected %b", ring_out_frame, node[model].frame));
            if (node[model].frame && node[model].addressed && !node[model].write &&
                node[model].position >= 2 && node[model].position <= 5) begin
                node[model].read_bytes = {node[model].read_bytes[23:0], ring_out_data};
                note(model, C_RING_SYMBOL, ring_out_data === 8'bx, "read data unknown");
                if (node[model].position == 5)
                    check_read(model, node[model].index, node[model].read_bytes);
            end else begin
                note(model, C_RING_SYMBOL, ring_out_data !== expected,
                     $sformatf("ring_out_data %02h, expected %02h (frame %b, symbol %0d)", ring_out_data, expected,
                               node[model].frame, node[model].position));
            end
        end

        // symbol taken on this edge
        if (ring_since_release == first)
            node[model].passing = ring_frame_at_release;
        if (ring_since_release >= first) begin
            node[model].live = 1'b1;
            node[model].frame = ring_in_frame;
            node[model].data = ring_in_data;
            if (!ring_in_frame)
                node[model].passing = 1'b0;
            if (ring_in_frame && node[model].passing) begin
                node[model].addressed = 1'b0;
                node[model].write = 1'b1;
                node[model].position = 7;
            end else if (ring_in_frame) begin
                node[model].position = node[model].in_frame ?
                                         (node[model].position < 7 ? node[model].position + 1 : 7) : 0;
                node[model].in_frame = 1'b1;
                case (node[model].position)
                    0: begin
                        node[model].addressed = ring_in_data == 8'd0;
                        node[model].data = ring_in_data - 8'd1;
                    end
                    1: begin
                        node[model].write = ring_in_data[7];
                        node[model].index = ring_in_data[6:0];
                    end
                    2, 3, 4, 5: begin
                        node[model].bytes = {node[model].bytes[23:0], ring_in_data};
                        if (node[model].position == 5 && node[model].addressed && node[model].write &&
                            node[model].index == 7'h01) begin
                            node[model].timeout = node[model].bytes;
                            node_wrote[model] = 1'b1;
                        end
                    end
                    default: ;
                endcase
            end else begin
                node[model].in_frame = 1'b0;
                node[model].position = 0;
            end
        end
    endfunction

    // The checks count and fail once, for the first model still alive.
    function automatic void node_resolve();
        bit agrees[RELEASES];
        bit any;
        int chosen;
        foreach (node[r])
            agrees[r] = node[r].alive;
        foreach (ring_findings[k])
            agrees[ring_findings[k].model] = 1'b0;
        any = 1'b0;
        foreach (node[r])
            any |= agrees[r];
        if (any) begin
            foreach (node[r])
                if (!agrees[r])
                    node[r].alive = 1'b0;
        end
        chosen = -1;
        foreach (node[r])
            if (node[r].alive && chosen < 0)
                chosen = r;
        for (int k = 0; k < C_COUNT; k++)
            if (node_fired[chosen][k])
                fire(check_t'(k));
        foreach (ring_findings[k])
            if (ring_findings[k].model == chosen)
                fail(ring_findings[k].id, ring_findings[k].text);
        if (node_read[chosen])
            reads_done++;
        if (node_wrote[chosen]) begin
            flip_timeout_written = core_cycle;
            flip_timeout_time = $realtime;
        end
        flip_timeout_value = node[chosen].timeout;
    endfunction

    always @(posedge ring_clk) begin
        int slot;
        ring_cycle++;
        slot = ring_cycle % HISTORY;
        history_requests[slot] = count_requests;
        history_recolors[slot] = count_recolors;
        history_timeouts[slot] = count_timeouts;
        history_allow0[slot] = status_allow0;
        history_allow1[slot] = status_allow1;
        history_fresh[slot] = ring_rst_n !== 1'b1 || ring_since_release < 12 + (node[0].alive ? 0 : 1);
        status_allow0 = '0;
        status_allow1 = '0;

        ring_frame_at_release = ring_frame_last;
        ring_frame_last = ring_in_frame;
        if (ring_rst_n !== 1'b1) begin
            ring_since_release = 0;
            node_reset();
            flip_timeout_value = FLIP_TIMEOUT_RESET;
            fire(C_RING_RESET_OUTPUTS);
            if (ring_cycle > 1 && ring_out_frame !== 1'b0)
                fail(C_RING_RESET_OUTPUTS, "ring_out_frame high in ring reset");
        end else begin
            ring_since_release++;
            ring_findings.delete();
            foreach (node[r]) begin
                for (int k = 0; k < C_COUNT; k++)
                    node_fired[r][k] = 1'b0;
                node_read[r] = 1'b0;
                node_wrote[r] = 1'b0;
                if (node[r].alive)
                    node_edge(r);
            end
            node_resolve();
        end
    end

    always @(posedge ring_clk) begin
        symbol_t symbol;
        if (ring_queue.size() > 0) begin
            symbol = ring_queue.pop_front();
            ring_in_data <= #(1ns) symbol.data;
            ring_in_frame <= #(1ns) symbol.frame;
        end else begin
            ring_in_data <= #(1ns) 8'($urandom_range(255));
            ring_in_frame <= #(1ns) 1'b0;
        end
    end

    task automatic ring_frame(bit [7:0] hops, bit write, bit [6:0] index, bit [31:0] value, int length = 6,
                              int gap = 2);
        bit [7:0] symbols[8];
        symbols[0] = hops;
        symbols[1] = {write, index};
        symbols[2] = value[31:24];
        symbols[3] = value[23:16];
        symbols[4] = value[15:8];
        symbols[5] = value[7:0];
        symbols[6] = 8'($urandom_range(255));
        symbols[7] = 8'($urandom_range(255));
        for (int k = 0; k < length; k++)
            ring_queue.push_back('{data: symbols[k], frame: 1'b1});
        for (int k = 0; k < gap; k++)
            ring_queue.push_back('{data: 8'($urandom_range(255)), frame: 1'b0});
    endtask

    task automatic ring_drain();
        while (ring_queue.size() > 0)
            @(posedge ring_clk);
        repeat (3) @(posedge ring_clk);
    endtask

    task automatic ring_write_timeout(bit [31:0] value);
        ring_frame(8'd0, 1'b1, 7'h01, value);
        ring_drain();
        // the core's copy follows within 32 ring cycles
        repeat (34) @(posedge ring_clk);
    endtask

    task automatic ring_read_all();
        for (int index = 0; index < 7; index++)
            ring_frame(8'd0, 1'b0, 7'(index), 32'($urandom));
        ring_drain();
    endtask

    // ========================================================================
    // Request stimulus
    // ========================================================================

    int next_tag = 0;
    int port_count = 16;
    int port_base = 0;
    int gap_percent = 0;
    int add_percent = 60;
    int delete_percent = 30;
    int commit_percent = 3;

    function automatic int new_tag();
        next_tag = (next_tag + 1) % 64;
        return next_tag;
    endfunction

    function automatic bit [31:0] random_add(int input_port, int output_port);
        int its;
        int ots;
        its = reference.lowest_free_timeslot(reference.input_timeslot_used[input_port], $urandom_range(SLOTS - 1));
        ots = reference.lowest_free_timeslot(reference.output_timeslot_used[output_port], $urandom_range(SLOTS - 1));
        return add_word(input_port, output_port, its, ots, new_tag());
    endfunction

    function automatic bit [31:0] random_request();
        int pick;
        int input_port;
        int output_port;
        int m;
        pick = $urandom_range(99);
        input_port = port_base + $urandom_range(port_count - 1);
        output_port = port_base + $urandom_range(port_count - 1);
        if (pick < add_percent)
            return random_add(input_port, output_port);
        if (pick < add_percent + delete_percent) begin
            for (int tries = 0; tries < 40; tries++) begin
                m = $urandom_range(SLOTS - 1);
                output_port = port_base + $urandom_range(port_count - 1);
                if (reference.select[m][output_port] >= 0)
                    return delete_word(reference.select[m][output_port], output_port, m, new_tag());
            end
            return delete_word(input_port, output_port, $urandom_range(SLOTS - 1), new_tag());
        end
        if (pick < add_percent + delete_percent + commit_percent)
            return commit_word(new_tag());
        case ($urandom_range(4))
            0: return {2'b00, 24'($urandom), 6'(new_tag())};
            1: return add_word(input_port, output_port, 252 + $urandom_range(3), 0, new_tag());
            2: return add_word(input_port, output_port, 0, 252 + $urandom_range(3), new_tag());
            3: return delete_word(input_port, output_port, 252 + $urandom_range(3), new_tag());
            default: return delete_word(input_port, output_port, $urandom_range(SLOTS - 1), new_tag());
        endcase
    endfunction

    // The word stays on the link until accepted, through any reset.
    // A word is launched just after a core edge, never at a time that another clock chose.
    task automatic send(bit [31:0] word);
        if (!req_valid)
            @(posedge core_clk);
        req_valid <= #(1ns) 1'b1;
        req_data <= #(1ns) word;
        do
            @(posedge core_clk);
        while (!(req_ready === 1'b1 && core_rst_n === 1'b1));
        if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
            req_valid <= #(1ns) 1'b0;
            repeat ($urandom_range(6)) @(posedge core_clk);
        end
    endtask

    task automatic idle_link();
        req_valid <= #(1ns) 1'b0;
    endtask

    task automatic wait_idle();
        idle_link();
        do
            @(posedge core_clk);
        while (outstanding > 0 || expected_commands.size() > 0 || cmd_valid === 1'b1 || core_init);
        repeat (4) @(posedge core_clk);
    endtask

    task automatic send_random(int count);
        for (int k = 0; k < count; k++)
            send(random_request());
        idle_link();
    endtask

    task automatic commit_now();
        send(commit_word(new_tag()));
        wait_idle();
    endtask

    task automatic fill(int connections);
        int input_port;
        int output_port;
        while (reference.connections < connections) begin
            input_port = port_base + $urandom_range(port_count - 1);
            output_port = port_base + $urandom_range(port_count - 1);
            if (!reference.row_full(input_port) && !reference.column_full(output_port))
                send(random_add(input_port, output_port));
        end
        idle_link();
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic core_reset(int cycles);
        @(posedge core_clk);
        core_rst_n <= #(1ns) 1'b0;
        repeat (cycles) @(posedge core_clk);
        core_rst_n <= #(1ns) 1'b1;
    endtask

    task automatic fab_reset(int cycles);
        @(posedge fab_clk);
        fab_rst_n <= #(1ns) 1'b0;
        repeat (cycles) @(posedge fab_clk);
        fab_rst_n <= #(1ns) 1'b1;
    endtask

    task automatic ring_reset(int cycles);
        @(posedge ring_clk);
        ring_rst_n <= #(1ns) 1'b0;
        repeat (cycles) @(posedge ring_clk);
        ring_rst_n <= #(1ns) 1'b1;
    endtask

    task automatic wait_ready();
        do
            @(posedge core_clk);
        while (core_init);
    endtask

    task automatic power_on(int cycles);
        fork
            core_reset(cycles);
            fab_reset(cycles);
            ring_reset(cycles);
        join
        wait_ready();
        repeat (3) @(posedge ring_clk);
    endtask

    // Fabric reset between the edge that takes the next flip (E2 of its fab_mfp slot) and the edge
    // that would show it on fab_page. The boundary is given only well after the COMMIT's transfer,
    // so the fabric side surely holds the request. An acknowledge high for longer than one core_clk
    // period has been taken, and the COMMIT must then complete with no further boundary.
    int flips_lost = 0;
    int flips_retaken = 0;

    task automatic lose_flip(int phase_ps);
        CommitRecord record;
        bit boundaries;
        boundaries = fabric_mfp_enable;
        fabric_mfp_enable = 1'b0;
        while (!flip_busy())
            @(posedge core_clk);
        record = pending_flip;
        repeat (12) @(posedge core_clk);
        fabric_mfp_force = 1'b1;
        wait (!fabric_mfp_force);
        repeat (2) @(posedge fab_clk);
        #(phase_ps / 1000.0);
        fab_rst_n = 1'b0;
        #(4 * fab_period);
        fab_rst_n = 1'b1;
        repeat (1000) begin
            if (record.completed)
                break;
            @(posedge core_clk);
        end
        fire(C_COMMIT_OUTCOME);
        if (record.completed)
            flips_lost++;
        else
            flips_retaken++;
        if (!record.completed && phase_ps > int'(core_period * 1000.0))
            fail(C_COMMIT_OUTCOME, $sformatf("fabric reset %0d ps after the flip edge: the COMMIT waits for a boundary",
                                             phase_ps));
        fabric_mfp_enable = boundaries;
    endtask

    // ========================================================================
    // Directed and workload vectors
    // ========================================================================

    task automatic run_vectors(string file);
        int k;
        bit [7:0] kind;
        bit [7:0] action;
        bit [31:0] argument;
        for (int n = 0; n < VECTOR_DEPTH; n++)
            vectors[n] = {KIND_END, 96'd0};
        $readmemh(file, vectors);
        vectors_active = 1'b1;
        vector_command = next_vector(0, KIND_COMMAND);
        vectors_list_commands = vectors[vector_command][103:96] == KIND_COMMAND;
        if (vectors_list_commands) begin
            fire(C_VECTORS);
            if (vectors[vector_command][31:0] != CLEAR_ALL_COMMAND)
                fail(C_VECTORS, "vectors do not start with CLEAR_ALL");
            vector_command++;
        end
        k = 0;
        forever begin
            kind = vectors[k][103:96];
            if (kind == KIND_END)
                break;
            if (kind == KIND_REQUEST) begin
                send(vectors[k][31:0]);
            end else if (kind == KIND_ACTION) begin
                action = vectors[k][7:0];
                argument = vectors[k][39:8];
                case (action)
                    8'd1: wait_idle();
                    8'd2: begin
                        wait_idle();
                        core_reset(6);
                        wait_ready();
                    end
                    8'd3: begin
                        command_hold = 1'b1;
                    end
                    8'd4: begin
                        idle_link();
                        repeat (argument) @(posedge core_clk);
                        command_hold = 1'b0;
                    end
                    8'd5: begin
                        fork
                            lose_flip(argument);
                        join_none
                    end
                    default: fail(C_VECTORS, $sformatf("unknown action %0d", action));
                endcase
            end
            k++;
        end
        wait_idle();
        vector_completion = next_vector(vector_completion, KIND_COMPLETION);
        vector_command = next_vector(vector_command, KIND_COMMAND);
        fire(C_VECTORS);
        if (vectors[vector_completion][103:96] != KIND_END || vectors[vector_command][103:96] != KIND_END)
            fail(C_VECTORS, "the model's vectors hold more completions or commands than the run produced");
        vectors_active = 1'b0;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================

    string test_name = "workload";
    int seed = 1;

    function automatic void set_flip_bound();
        flip_bound = int'(multiframe_length() * fab_period / core_period) + 256 + 400;
    endfunction

    task automatic test_workload();
        foreach (enabled[k])
            enabled[k] = 1'b0;
        enable(C_CORE_RESET_OUTPUTS);
        enable(C_INIT_LENGTH);
        enable(C_READY_WHEN_ROOM);
        enable(C_QUEUE_BOUND);
        enable(C_COMPLETION);
        enable(C_COMMAND);
        enable(C_COMMIT_PAGE);
        enable(C_COMMIT_OUTCOME);
        enable(C_SWITCHES_REALISED);
        enable(C_SERVICE_BOUND);
        enable(C_MAP_WORD);
        enable(C_FLIP_BOUNDARY);
        enable(C_FLIP_NO_COMMAND);
        enable(C_FAB_RESET_OUTPUTS);
        enable(C_RING_SYMBOL);
        enable(C_RING_RESET_OUTPUTS);
        enable(C_RING_READ);
        enable(C_COUNTER_READ);
        enable(C_PROGRESS_REQUESTS);
        enable(C_PROGRESS_COMMANDS);
        enable(C_PROGRESS_FLIP);
        enable(C_SCAN_OUT);
        enable(C_VECTORS);
        power_on(8);
        first_add_cycle = -1;
        run_vectors("tests/cases/workload.hex");
        ring_read_all();
        $display("FIGURE request_cycles %0d", worst_service);
        $display("FIGURE reload_us %0.1f", (last_add_done_cycle - first_add_cycle) / 137.5);
        $display("FIGURE commit_cycles %0d", last_commit_cycles);
    endtask

    task automatic test_directed();
        enable(C_COMMAND_STABLE);
        enable(C_VECTORS);
        power_on(8);
        run_vectors("tests/cases/directed.hex");
        ring_read_all();
        $display("FIGURE request_cycles %0d", worst_service);
    endtask

    task automatic test_random();
        enable(C_COMMAND_STABLE);
        enable(C_STATUS_READ);
        ready_percent = 70;
        gap_percent = 20;
        fabric_random_row = 1'b1;
        power_on(8);
        fork
            begin
                for (int k = 0; k < 40; k++) begin
                    repeat ($urandom_range(300, 100)) @(posedge ring_clk);
                    ring_read_all();
                end
            end
        join_none
        if (seed % 2 == 1) begin
            port_count = 8;
            port_base = 4;
            fill(1900);
            commit_now();
            add_percent = 52;
            delete_percent = 40;
            commit_percent = 2;
            send_random(1000);
        end else begin
            port_count = 4;
            port_base = 0;
            add_percent = 62;
            delete_percent = 30;
            commit_percent = 3;
            send_random(1500);
            ready_percent = 20;
            send_random(300);
        end
        ready_percent = 100;
        wait_idle();
        commit_now();
        if (service_samples > 0)
            $display("FIGURE request_cycles %0d", worst_service);
    endtask

    task automatic test_resets();
        enable(C_COMMAND_STABLE);
        ready_percent = 80;
        power_on(8);
        port_count = 8;
        fill(600);
        commit_now();
        for (int round = 0; round < 3; round++) begin
            // core reset in mid-traffic, request waiting on the link throughout
            fork
                send_random(120);
                begin
                    repeat ($urandom_range(600, 200)) @(posedge core_clk);
                    core_reset($urandom_range(12, 4));
                end
            join
            wait_idle();
            fill(300);
            commit_now();

            // fabric reset in mid-traffic, first boundary right after release
            fork
                send_random(60);
                begin
                    repeat ($urandom_range(300, 50)) @(posedge fab_clk);
                    fab_reset($urandom_range(10, 4));
                    repeat (2) @(posedge fab_clk);
                    fabric_mfp_force = 1'b1;
                end
            join
            wait_idle();
            commit_now();

            // ring reset in the middle of a frame, first frame right after release
            ring_frame(8'd0, 1'b1, 7'h01, 32'h0000_1234);
            ring_frame(8'd0, 1'b0, 7'h00, 32'h0);
            fork
                send_random(80);
                begin
                    repeat (5) @(posedge ring_clk);
                    ring_reset($urandom_range(8, 4));
                    ring_queue.delete();
                    @(posedge ring_clk);
                    #(1ns);
                    ring_frame(8'd0, 1'b0, 7'h01, 32'h0);
                    ring_frame(8'd0, 1'b0, 7'h00, 32'h0);
                    ring_drain();
                end
            join
            wait_idle();
            commit_now();
        end
        ring_read_all();
    endtask

    task automatic test_reset_sweep();
        int offset;
        enable(C_COMMAND_STABLE);
        ready_percent = 85;
        // random start: every domain's state is whatever the simulator made of it
        power_on(4);
        port_count = 16;
        fill(200);
        commit_now();

        // each alone and all together at the minimum length
        core_reset(4);
        wait_ready();
        fill(100);
        commit_now();
        fab_reset(4);
        commit_now();
        ring_reset(4);
        repeat (3) @(posedge ring_clk);
        ring_read_all();
        power_on(4);
        fill(100);
        commit_now();

        // one reset over each cycle of a flip handshake
        // Boundaries every 64 slots bring each round back quickly.
        fabric_rows = 2;
        set_flip_bound();
        commit_percent = 0;
        fabric_mfp_enable = 1'b0;
        for (int kind = 0; kind < 3; kind++) begin
            for (offset = 0; offset < 36; offset += kind == 2 ? 4 : 1) begin
                send_random(4);
                wait_idle();
                send(commit_word(new_tag()));
                idle_link();
                while (!flip_busy())
                    @(posedge core_clk);
                fork
                    begin
                        repeat (4) @(posedge core_clk);
                        fabric_mfp_force = 1'b1;
                    end
                    begin
                        repeat (offset) @(posedge core_clk);
                        if (kind == 0)
                            core_reset(4);
                        else if (kind == 1)
                            fab_reset(4);
                        else
                            ring_reset(4);
                    end
                join
                fabric_mfp_every = 64;
                wait_idle();
                commit_now();
                fabric_mfp_every = 0;
            end
        end
        fabric_mfp_enable = 1'b1;
        wait_idle();
    endtask

    task automatic test_flip();
        enable(C_COMMAND_STABLE);
        enable(C_STATUS_READ);
        enable(C_TIMEOUT_APPLIED);
        power_on(8);
        port_count = 16;

        // standby refresh across two commits: A must survive the commit of B
        fill(300);
        commit_now();
        send_random(40);
        commit_now();
        commit_now();

        // fabric reset with page 1 active, then between a page write and the next commit
        if (fab_page !== 1'b1)
            commit_now();
        fab_reset(6);
        repeat (400) @(posedge core_clk);
        send_random(30);
        wait_idle();
        fab_reset(5);
        repeat (400) @(posedge core_clk);
        commit_now();
        ring_read_all();

        // commits held on the link for more than a multiframe
        commit_hold_enable = 1'b1;
        for (int k = 0; k < 3; k++) begin
            send_random(10);
            commit_now();
        end
        commit_hold_enable = 1'b0;

        // commit behind a stopped command link
        command_hold = 1'b1;
        fork
            begin
                send_random(20);
                send(commit_word(new_tag()));
                idle_link();
            end
            begin
                repeat (500) @(posedge core_clk);
                command_hold = 1'b0;
            end
        join
        wait_idle();

        // withheld boundary: FLIP_TIMEOUT from a small watchdog
        commit_percent = 0;
        timeouts_allowed = 1'b1;
        ring_write_timeout(32'd2000);
        flip_bound = 2000 + 600;
        fabric_mfp_enable = 1'b0;
        send_random(10);
        send(commit_word(new_tag()));
        wait_idle();
        fire(C_TIMEOUT_APPLIED);
        if (timeouts_seen != 1)
            fail(C_TIMEOUT_APPLIED, "withheld boundary gave no FLIP_TIMEOUT");
        send_random(20);
        wait_idle();
        ring_read_all();

        // stopped fabric clock during a commit
        send_random(5);
        wait_idle();
        send(commit_word(new_tag()));
        idle_link();
        while (!flip_busy())
            @(posedge core_clk);
        fab_clock_enable = 1'b0;
        wait_idle();
        fire(C_TIMEOUT_APPLIED);
        if (timeouts_seen != 2)
            fail(C_TIMEOUT_APPLIED, "stopped fabric clock gave no FLIP_TIMEOUT");
        send_random(20);
        wait_idle();
        fab_clock_enable = 1'b1;
        fabric_mfp_enable = 1'b1;
        set_flip_bound();
        flip_bound = flip_bound + 2600;
        commit_now();

        // fabric clock stopped after the fabric side took the request: no completion until it runs
        fabric_mfp_enable = 1'b0;
        flip_bound = 9000;
        send(commit_word(new_tag()));
        idle_link();
        while (!flip_busy())
            @(posedge core_clk);
        repeat (24) @(posedge core_clk);
        fab_clock_enable = 1'b0;
        repeat (4000) @(posedge core_clk);
        fire(C_TIMEOUT_APPLIED);
        if (outstanding == 0)
            fail(C_TIMEOUT_APPLIED, "COMMIT completed while the fabric side held its request with fab_clk stopped");
        fab_clock_enable = 1'b1;
        wait_idle();
        fire(C_TIMEOUT_APPLIED);
        if (timeouts_seen != 3)
            fail(C_TIMEOUT_APPLIED, "restarted fabric clock gave no FLIP_TIMEOUT");
        fabric_mfp_enable = 1'b1;
        set_flip_bound();
        flip_bound = flip_bound + 2600;
        commit_now();

        // boundary landing around the withdrawal
        ring_write_timeout(32'd300);
        fabric_rows = 4;
        for (int offset = -12; offset < 24; offset += 1) begin
            send_random(3);
            wait_idle();
            fabric_mfp_enable = 1'b0;
            send(commit_word(new_tag()));
            idle_link();
            while (!flip_busy())
                @(posedge core_clk);
            repeat (300 + offset) @(posedge core_clk);
            fabric_mfp_force = 1'b1;
            wait_idle();
        end

        // very short watchdog with boundaries every few slots
        for (int limit = 1; limit < 9; limit++) begin
            ring_write_timeout(limit);
            fabric_mfp_every = 3 + limit % 3;
            for (int k = 0; k < 4; k++) begin
                send_random(2);
                commit_now();
            end
            fabric_mfp_every = 0;
        end

        // ring reset returns the watchdog limit to its reset value
        fabric_rows = 2;
        set_flip_bound();
        flip_bound = flip_bound + 3000;
        ring_write_timeout(32'd1000);
        ring_reset(4);
        repeat (40) @(posedge ring_clk);
        fabric_mfp_enable = 1'b0;
        send(commit_word(new_tag()));
        idle_link();
        repeat (3000) @(posedge core_clk);
        fire(C_TIMEOUT_APPLIED);
        if (outstanding == 0)
            fail(C_TIMEOUT_APPLIED, "commit ended before the reset value of FLIP_TIMEOUT");
        fabric_mfp_enable = 1'b1;
        wait_idle();
        set_flip_bound();
        commit_now();
        ring_read_all();

        // fabric reset after the acknowledge, swept over the fabric cycle, from page 0 valid, page 1
        // valid and page 0 with no valid page
        flip_bound = flip_bound + 1200;
        for (int phase = 500; phase < 12860; phase += 2000) begin
            for (int start = 0; start < 3; start++) begin
                if (start == 2) begin
                    fab_reset(4);
                    repeat (600) @(posedge core_clk);
                end else begin
                    for (int k = 0; k < 3 && (fab_page !== start[0] || !expect_valid); k++)
                        commit_now();
                end
                send_random(4);
                wait_idle();
                fork
                    lose_flip(phase);
                join_none
                send(commit_word(new_tag()));
                wait_idle();
            end
        end
        commit_now();
        $display("NOTE %0d flips lost to a fabric reset after the acknowledge, %0d taken again after it",
                 flips_lost, flips_retaken);
        ring_read_all();
    endtask

    // A FLIP_TIMEOUT completes no earlier than FLIP_TIMEOUT + 14 cycles after the COMMIT's transfer:
    // one to raise the request, FLIP_TIMEOUT + 1 without an acknowledge, eight, and four more with
    // the handshake idle. Section 7 of the interface specification gives no latest cycle, and section
    // 12.1 puts that wait at 13 consecutive idle cycles. The latest therefore adds, to the raise and
    // the expiry, one cycle to launch the lowered request, three fabric and three core periods for it
    // to return low through the two two-stage synchronizers (one late resolution in each), the 13
    // idle cycles and the completion's register.
    localparam int TIMEOUT_LEAST = 14;

    function automatic int timeout_latest();
        return 2 + 1 + int'($floor(3.0 * fab_period / core_period + 3.0)) + 13 + 1;
    endfunction

    task automatic timeout_commit(bit stop_clock, longint limit, output longint overshoot);
        CommitRecord record;
        logic page;
        page = fab_page;
        send(commit_word(new_tag()));
        idle_link();
        while (!flip_busy())
            @(posedge core_clk);
        record = pending_flip;
        if (stop_clock)
            fab_clock_enable = 1'b0;
        while (!record.completed)
            @(posedge core_clk);
        overshoot = record.done_cycle - record.command_cycle - limit;
        $display("NOTE FLIP_TIMEOUT %0d cycles after the COMMIT, limit %0d, fab_clk %s", record.done_cycle -
                 record.command_cycle, limit, stop_clock ? "stopped" : "running without fab_mfp");
        fire(C_TIMEOUT_CYCLE);
        if (record.done_status != STATUS_FLIP_TIMEOUT)
            fail(C_TIMEOUT_CYCLE, $sformatf("COMMIT completed with status %0d, not FLIP_TIMEOUT", record.done_status));
        else if (overshoot < TIMEOUT_LEAST || overshoot > timeout_latest())
            fail(C_TIMEOUT_CYCLE, $sformatf("FLIP_TIMEOUT %0d cycles after the COMMIT, expected %0d to %0d",
                                            record.done_cycle - record.command_cycle, limit + TIMEOUT_LEAST,
                                            limit + timeout_latest()));
        if (fab_page !== page || record.done_slot !== {7'd0, page})
            fail(C_TIMEOUT_CYCLE, $sformatf("fab_page %b and the completion's page %0d after FLIP_TIMEOUT, %b before",
                                            fab_page, record.done_slot, page));
    endtask

    task automatic test_watchdog();
        longint stopped;
        longint withheld;
        longint written;
        bit target;
        enable(C_COMMAND_STABLE);
        enable(C_STATUS_READ);
        enable(C_TIMEOUT_APPLIED);
        enable(C_TIMEOUT_CYCLE);
        ready_percent = 90;
        power_on(8);
        port_count = 16;
        commit_percent = 0;
        timeouts_allowed = 1'b1;
        fill(200);
        commit_now();

        // The COMMIT and the requests behind it wait for the whole watchdog.
        request_window = int'(FLIP_TIMEOUT_RESET) + 1000;
        command_window = request_window;
        flip_bound = int'(FLIP_TIMEOUT_RESET) + 600;

        // fab_clk stopped before the fabric side takes the request
        send_random(30);
        wait_idle();
        target = !fab_page;
        fork
            timeout_commit(1'b1, FLIP_TIMEOUT_RESET, stopped);
            begin
                repeat (1000) @(posedge core_clk);
                send_random(10);
            end
        join
        wait_idle();
        ring_read_all();
        fab_clock_enable = 1'b1;
        repeat (100) @(posedge fab_clk);

        // add, commit and flip onto the page that the timed-out COMMIT named
        send_random(20);
        wait_idle();
        set_flip_bound();
        commit_now();
        fire(C_TIMEOUT_CYCLE);
        if (fab_page !== target || commit_records[$].done_status != STATUS_OK)
            fail(C_TIMEOUT_CYCLE, "no flip onto the standby page after fab_clk returned");

        // fab_mfp withheld with fab_clk running
        flip_bound = int'(FLIP_TIMEOUT_RESET) + 600;
        fabric_mfp_enable = 1'b0;
        send_random(30);
        wait_idle();
        target = !fab_page;
        timeout_commit(1'b0, FLIP_TIMEOUT_RESET, withheld);
        ring_read_all();
        fabric_mfp_enable = 1'b1;
        send_random(20);
        wait_idle();
        set_flip_bound();
        commit_now();
        fire(C_TIMEOUT_CYCLE);
        if (fab_page !== target || commit_records[$].done_status != STATUS_OK)
            fail(C_TIMEOUT_CYCLE, "no flip onto the standby page after fab_mfp returned");

        // A written limit with the clock stopped again leaves the same overshoot, so the reset value
        // used above was exactly FLIP_TIMEOUT_RESET.
        ring_write_timeout(32'd1000);
        flip_bound = 1000 + 600;
        send_random(10);
        wait_idle();
        timeout_commit(1'b1, 1000, written);
        fire(C_TIMEOUT_APPLIED);
        if (written != stopped)
            fail(C_TIMEOUT_APPLIED, $sformatf("overshoot %0d cycles at a limit of 1000, %0d at the reset value",
                                            written, stopped));
        fab_clock_enable = 1'b1;
        set_flip_bound();
        commit_now();
        ring_read_all();
        $display("NOTE FLIP_TIMEOUT overshoot %0d cycles with fab_clk stopped, %0d with fab_mfp withheld",
                 stopped, withheld);
    endtask

    // A real multiframe of 500 us. Its phase puts the first boundary soon after the first COMMIT, and
    // the second COMMIT, sent just after a boundary, waits nearly a whole multiframe.
    localparam int MULTIFRAME = 38880;

    task automatic test_multiframe();
        enable(C_COMMAND_STABLE);
        enable(C_STATUS_READ);
        fabric_multiframe = MULTIFRAME;
        fabric_position = MULTIFRAME - 2500;
        set_flip_bound();
        request_window = flip_bound + 1000;
        command_window = request_window;
        ready_percent = 90;
        power_on(8);
        port_count = 16;
        commit_percent = 0;
        fill(150);
        commit_now();
        send_random(60);
        wait_idle();
        fork
            commit_now();
            begin
                repeat (2000) @(posedge core_clk);
                send_random(30);
            end
        join
        $display("FIGURE commit_cycles %0d", last_commit_cycles);
        ring_read_all();
        fire(C_PROGRESS_FLIP);
        if (flips_seen < 2)
            fail(C_PROGRESS_FLIP, $sformatf("%0d flips on the real multiframe, two expected", flips_seen));
    endtask

    // ========================================================================
    // Reset phase sweep
    // ========================================================================

    // Each assertion is binned by its phase in the periods of the two other clocks and by the cycle
    // of the transfer that it lands in. Every bin must be hit.
    localparam int PHASE_BINS = 8;
    localparam int HANDSHAKE_CYCLES = 36;
    localparam int CONFIG_CYCLES = 16;
    localparam bit [2:0] RESET_CORE = 3'b001;
    localparam bit [2:0] RESET_FABRIC = 3'b010;
    localparam bit [2:0] RESET_RING = 3'b100;

    bit phase_seen[3][3][PHASE_BINS];
    bit handshake_seen[3][HANDSHAKE_CYCLES];
    bit config_seen[3][CONFIG_CYCLES];
    string reset_label[3] = '{"core", "fabric", "ring"};
    string clock_label[3] = '{"core_clk", "fab_clk", "ring_clk"};

    function automatic real period_of(int clock);
        return clock == 0 ? core_period : clock == 1 ? fab_period : ring_period;
    endfunction

    task automatic reset_at(realtime moment);
        if (moment < $realtime) begin
            fail(C_RESET_PHASE, $sformatf("sweep point %0.3f ns lies %0.3f ns in the past", moment, $realtime - moment));
            return;
        end
        #(moment - $realtime);
    endtask

    // Asserts the resets of mask at once, each for four periods of its own clock.
    task automatic reset_now(bit [2:0] mask);
        int bin;
        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 3; c++) begin
                if (mask[r] && c != r) begin
                    bin = int'($floor(($realtime - clock_rise[c]) / period_of(c) * PHASE_BINS));
                    phase_seen[r][c][bin < 0 ? 0 : bin >= PHASE_BINS ? PHASE_BINS - 1 : bin] = 1'b1;
                end
            end
        end
        fire(C_RESET_PHASE);
        if (mask[0])
            core_rst_n = 1'b0;
        if (mask[1])
            fab_rst_n = 1'b0;
        if (mask[2])
            ring_rst_n = 1'b0;
        fork
            if (mask[0]) begin
                #(4 * core_period);
                core_rst_n = 1'b1;
            end
            if (mask[1]) begin
                #(4 * fab_period);
                fab_rst_n = 1'b1;
            end
            if (mask[2]) begin
                #(4 * ring_period);
                ring_rst_n = 1'b1;
            end
        join
    endtask

    // One reset per cycle of the flip handshake, counted from the COMMIT's transfer, at a phase
    // that steps through the core_clk period.
    task automatic sweep_handshake(bit [2:0] mask);
        realtime offset;
        int sent;
        for (int cycle = 0; cycle < HANDSHAKE_CYCLES; cycle++) begin
            send_random(3);
            wait_idle();
            sent = commits_sent;
            send(commit_word(new_tag()));
            idle_link();
            wait (commits_sent != sent);
            offset = (cycle + ((cycle * 5) % 8) / 8.0 + 1.0 / 16.0) * core_period;
            fork
                begin
                    repeat (6) @(posedge core_clk);
                    fabric_mfp_force = 1'b1;
                end
                begin
                    reset_at(pending_flip.command_time + offset);
                    for (int r = 0; r < 3; r++)
                        if (mask[r])
                            handshake_seen[r][cycle] = 1'b1;
                    reset_now(mask);
                end
            join
            fabric_mfp_every = 64;
            wait_idle();
            fabric_mfp_every = 0;
        end
    endtask

    // One reset per ring cycle after a FLIP_TIMEOUT write, while the new limit crosses to the core.
    // A core reset alone must leave the written limit in use, and a ring reset the reset value.
    task automatic sweep_config(bit [2:0] mask);
        realtime offset;
        longint overshoot;
        int limit;
        for (int cycle = 0; cycle < CONFIG_CYCLES; cycle++) begin
            limit = 600 + 8 * cycle;
            send_random(3);
            wait_idle();
            ring_frame(8'd0, 1'b1, 7'h01, limit);
            wait (flip_timeout_value == limit);
            offset = (cycle + ((cycle * 5) % 16) / 16.0 + 1.0 / 32.0) * ring_period;
            reset_at(flip_timeout_time + offset);
            for (int r = 0; r < 3; r++)
                if (mask[r])
                    config_seen[r][cycle] = 1'b1;
            reset_now(mask);
            ring_drain();
            wait_ready();
            repeat (40) @(posedge ring_clk);
            fabric_mfp_enable = 1'b0;
            if (mask[2]) begin
                flip_bound = int'(FLIP_TIMEOUT_RESET) + 600;
                send(commit_word(new_tag()));
                idle_link();
                repeat (limit + 200) @(posedge core_clk);
                fire(C_TIMEOUT_APPLIED);
                if (outstanding == 0)
                    fail(C_TIMEOUT_APPLIED, $sformatf("limit %0d still used after a ring reset", limit));
                fabric_mfp_enable = 1'b1;
                wait_idle();
            end else begin
                flip_bound = limit + 600;
                timeout_commit(1'b0, limit, overshoot);
                fabric_mfp_enable = 1'b1;
            end
            set_flip_bound();
        end
    endtask

    task automatic test_reset_phase();
        enable(C_COMMAND_STABLE);
        enable(C_STATUS_READ);
        enable(C_TIMEOUT_APPLIED);
        enable(C_TIMEOUT_CYCLE);
        enable(C_RESET_PHASE);
        ready_percent = 85;
        timeouts_allowed = 1'b1;
        // random start: every domain's state is whatever the simulator made of it
        power_on(4);
        port_count = 16;
        fill(200);
        commit_now();
        fork
            begin
                for (int k = 0; k < 60; k++) begin
                    repeat ($urandom_range(400, 100)) @(posedge ring_clk);
                    ring_read_all();
                end
            end
        join_none

        // across the flip handshake: each reset alone, then all three together
        commit_percent = 0;
        fabric_mfp_enable = 1'b0;
        sweep_handshake(RESET_CORE);
        sweep_handshake(RESET_FABRIC);
        sweep_handshake(RESET_RING);
        sweep_handshake(RESET_CORE | RESET_FABRIC | RESET_RING);
        fabric_mfp_enable = 1'b1;

        // across the FLIP_TIMEOUT crossing: core and ring alone, then together
        sweep_config(RESET_CORE);
        sweep_config(RESET_RING);
        sweep_config(RESET_CORE | RESET_RING);
        wait_idle();
        commit_now();

        for (int r = 0; r < 3; r++) begin
            for (int c = 0; c < 3; c++)
                for (int b = 0; b < PHASE_BINS; b++)
                    if (c != r && !phase_seen[r][c][b])
                        fail(C_RESET_PHASE, $sformatf("no %s reset asserted in phase %0d of %0d of the %s period",
                                                      reset_label[r], b, PHASE_BINS, clock_label[c]));
            for (int k = 0; k < HANDSHAKE_CYCLES; k++)
                if (!handshake_seen[r][k])
                    fail(C_RESET_PHASE, $sformatf("no %s reset in cycle %0d of the flip handshake", reset_label[r], k));
            for (int k = 0; k < CONFIG_CYCLES; k++)
                if (r != 1 && !config_seen[r][k])
                    fail(C_RESET_PHASE, $sformatf("no %s reset in ring cycle %0d of the FLIP_TIMEOUT crossing",
                                                  reset_label[r], k));
        end
    endtask

    task automatic test_ring();
        enable(C_COMMAND_STABLE);
        enable(C_STATUS_READ);
        ready_percent = 60;
        power_on(8);
        ring_read_all();

        // frames for other nodes, short frames, long frames and unlisted registers
        ring_frame(8'd3, 1'b1, 7'h01, 32'h0000_0055);
        ring_frame(8'd1, 1'b0, 7'h00, 32'h1234_5678);
        ring_frame(8'd255, 1'b0, 7'h02, 32'h0);
        ring_frame(8'd0, 1'b1, 7'h01, 32'h0000_0066, 5);
        ring_frame(8'd0, 1'b1, 7'h01, 32'h0000_0077, 3);
        ring_frame(8'd0, 1'b0, 7'h01, 32'h0, 8);
        ring_frame(8'd0, 1'b1, 7'h00, 32'hFFFF_FFFF);
        ring_frame(8'd0, 1'b1, 7'h05, 32'h0000_0099);
        ring_frame(8'd0, 1'b1, 7'h33, 32'h0000_0099);
        ring_frame(8'd0, 1'b0, 7'h33, 32'h0);
        ring_frame(8'd0, 1'b0, 7'h7F, 32'h0);
        ring_frame(8'd0, 1'b0, 7'h06, 32'h0, 6, 1);
        ring_frame(8'd0, 1'b0, 7'h00, 32'h0, 6, 1);
        ring_drain();
        ring_read_all();

        // counters and status under traffic
        port_count = 4;
        for (int k = 0; k < 8; k++) begin
            fork
                send_random(100);
                ring_read_all();
            join
            ring_read_all();
            wait_idle();
            ring_read_all();
        end
        ring_write_timeout(32'h0003_0000);
        ring_read_all();
        ring_reset(5);
        repeat (2) @(posedge ring_clk);
        ring_read_all();
        commit_now();
        ring_read_all();
    endtask

    // ========================================================================
    // Fabric reset in a first flip
    // ========================================================================

    // The first flip from page-valid 0 is met by a fabric reset between E2 and E3 of its fab_mfp slot, so
    // the acknowledge and page-valid are pulses that end with the reset. One fabric cycle before the
    // flip edge is lengthened to put the first core edge at each eighth of the core_clk period after
    // it, and the reset steps across the fabric cycle in steps that divide neither period. A pulse
    // across two core edges is always seen, one across none never, one across a single edge either way.
    localparam int EDGE_STEPS = 8;
    localparam int RESET_STEPS = 20;
    localparam real RESET_FIRST_NS = 0.25;
    localparam real RESET_STEP_NS = 0.63;

    real core_rise_period = 0.0;
    int reset_flip_count[2][3];
    int reset_flip_lost[2][3];
    int reset_flip_failing[2][3];
    string start_label[2] = '{"after a fabric reset", "after power-on"};

    task automatic reset_in_first_flip(bit after_power_on, real edge_offset, real reset_offset, output int edges,
                                       output bit unsure);
        CommitRecord record;
        realtime flip_edge;
        realtime first_edge;
        real stretch;
        real edge_at;
        int changes_before;
        bit lost;
        string at_reset;
        string outcome;
        longint flip_core_cycle;
        longint flip_fab_cycle;

        while (!flip_busy())
            @(posedge core_clk);
        record = pending_flip;
        repeat (12) @(posedge core_clk);
        fabric_mfp_force = 1'b1;
        wait (!fabric_mfp_force);

        // at E0: place E2 edge_offset before a core edge
        stretch = clock_rise[0] - ($realtime + 2.0 * fab_period) - edge_offset;
        stretch = stretch - $floor(stretch / core_rise_period) * core_rise_period;
        fab_delay = stretch;
        repeat (2) @(posedge fab_clk);
        flip_edge = $realtime;
        flip_core_cycle = core_cycle;
        flip_fab_cycle = fab_cycle;
        changes_before = page_changes;
        fork
            begin
                #(reset_offset);
                fab_rst_n = 1'b0;
                #(4.0 * fab_period);
                fab_rst_n = 1'b1;
            end
            begin
                @(posedge core_clk);
                first_edge = $realtime - flip_edge;
            end
        join
        fabric_mfp_every = 64;
        while (!record.completed)
            @(posedge core_clk);

        // core edges inside the pulse, unsure where one meets the reset
        edges = 0;
        unsure = 1'b0;
        for (int k = 0; k < 3; k++) begin
            edge_at = first_edge + k * core_rise_period;
            if (edge_at < reset_offset - 0.002)
                edges++;
            else if (edge_at < reset_offset + 0.002)
                unsure = 1'b1;
        end
        lost = page_changes == changes_before;

        fire(C_RESET_FLIP_SWEEP);
        if (first_edge < edge_offset - 0.005 || first_edge > edge_offset + 0.005)
            fail(C_RESET_FLIP_SWEEP, $sformatf("first core edge %0.3f ns after the flip edge, %0.3f ns asked for",
                                               first_edge, edge_offset));
        if (!unsure) begin
            reset_flip_count[after_power_on][edges > 2 ? 2 : edges]++;
            if (lost)
                reset_flip_lost[after_power_on][edges > 2 ? 2 : edges]++;
        end
        at_reset = unsure ? " and one at the reset" : "";
        outcome = lost ? "lost" : "taken again";
        $display("NOTE fabric reset case %0d %s: flip edge at %0.3f ns, core cycle %0d, fabric cycle %0d, %s",
                 reset_flip_case, start_label[after_power_on], flip_edge, flip_core_cycle, flip_fab_cycle,
                 $sformatf("core edge %0.3f ns and reset %0.3f ns after it, %0d core edges in the pulse%s, flip %s, %s",
                           first_edge, reset_offset, edges, at_reset, outcome,
                           $sformatf("COMMIT status %0d page %0d, fab_page %0d", record.done_status, record.done_slot,
                                     fab_page)));

        fire(C_RESET_FLIP_OUTCOME);
        if (record.done_status != STATUS_OK || record.done_slot != {7'd0, record.target})
            fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: COMMIT completed with status %0d page %0d, target %0d",
                                                 reset_flip_case, record.done_status, record.done_slot, record.target));
        else if (lost ? fab_page !== 1'b0 : (page_changes - changes_before != 1 || fab_page !== record.target))
            fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: %0d page changes after the reset, fab_page %0d, target %0d",
                                                 reset_flip_case, page_changes - changes_before, fab_page,
                                                 record.target));
        else if (!unsure && edges >= 2 && !lost)
            fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: acknowledge across %0d core edges not taken", reset_flip_case,
                                                 edges));
        else if (!unsure && edges == 0 && lost)
            fail(C_RESET_FLIP_OUTCOME, $sformatf("case %0d: acknowledge between two core edges taken", reset_flip_case));
    endtask

    // The next COMMIT must name the page opposite fab_page, change fab_page onto it at its flip, and
    // show its image in every slot.
    task automatic flip_after_case();
        CommitRecord record;
        int sent;
        int changes_before;
        send_random(2);
        wait_idle();
        sent = commits_sent;
        send(commit_word(new_tag()));
        idle_link();
        wait (commits_sent != sent);
        record = pending_flip;
        changes_before = page_changes;
        while (!record.completed)
            @(posedge core_clk);
        $display("NOTE fabric reset case %0d: the next COMMIT named page %0d, %0d page changes at its flip, fab_page %0d",
                 reset_flip_case, record.target, page_changes - changes_before, fab_page);
        fire(C_RESET_FLIP_BOUNDARY);
        if (page_changes - changes_before != 1 || fab_page !== record.target)
            fail(C_RESET_FLIP_BOUNDARY, $sformatf("case %0d: the next flip to page %0d gave %0d page changes, fab_page %0d",
                                                  reset_flip_case, record.target, page_changes - changes_before,
                                                  fab_page));
        map_watch = record;
        map_watch_words = ADDRESSES;
        wait (map_watch_words == 0);
        map_watch = null;
    endtask

    function automatic int reset_flip_failures();
        return failed[C_RESET_FLIP_OUTCOME] + failed[C_RESET_FLIP_STANDBY] + failed[C_RESET_FLIP_BOUNDARY] +
               failed[C_RESET_FLIP_MAP];
    endfunction

    task automatic test_flip_fab_reset();
        realtime rise;
        real edge_offset;
        real reset_offset;
        int edges;
        bit unsure;
        int failures_before;
        enable(C_COMMAND_STABLE);
        enable(C_RESET_FLIP_OUTCOME);
        enable(C_RESET_FLIP_STANDBY);
        enable(C_RESET_FLIP_BOUNDARY);
        enable(C_RESET_FLIP_MAP);
        enable(C_RESET_FLIP_SWEEP);
        foreach (reset_flip_count[start, edges]) begin
            reset_flip_count[start][edges] = 0;
            reset_flip_lost[start][edges] = 0;
            reset_flip_failing[start][edges] = 0;
        end
        ready_percent = 90;
        power_on(8);
        port_count = 16;
        fill(100);
        commit_now();
        commit_percent = 0;

        @(posedge core_clk);
        rise = $realtime;
        @(posedge core_clk);
        core_rise_period = $realtime - rise;

        set_flip_bound();
        fabric_mfp_enable = 1'b0;
        reset_flip_watch = 1'b1;
        for (int start = 0; start < 2; start++) begin
            for (int step = 0; step < EDGE_STEPS * RESET_STEPS; step++) begin
                edge_offset = (step % EDGE_STEPS + 0.37) * core_rise_period / EDGE_STEPS;
                reset_offset = RESET_FIRST_NS + (step / EDGE_STEPS) * RESET_STEP_NS;
                reset_flip_case++;
                failures_before = reset_flip_failures();

                // page-valid 0
                fabric_mfp_every = 0;
                if (start == 1) begin
                    power_on(4);
                end else begin
                    fab_reset(4);
                    repeat (50) @(posedge core_clk);
                end
                send_random(4);
                wait_idle();

                fork
                    reset_in_first_flip(start[0], edge_offset, reset_offset, edges, unsure);
                    begin
                        send(commit_word(new_tag()));
                        idle_link();
                    end
                join
                flip_after_case();
                if (!unsure && reset_flip_failures() != failures_before)
                    reset_flip_failing[start][edges > 2 ? 2 : edges]++;
            end
        end
        fabric_mfp_every = 0;
        fabric_mfp_enable = 1'b1;
        commit_now();

        for (int start = 0; start < 2; start++) begin
            $display("NOTE %s: %0d, %0d and %0d cases with 0, 1 and 2 core edges in the pulse, %s",
                     start_label[start], reset_flip_count[start][0], reset_flip_count[start][1],
                     reset_flip_count[start][2],
                     $sformatf("%0d, %0d and %0d lost, %0d, %0d and %0d failing", reset_flip_lost[start][0],
                               reset_flip_lost[start][1], reset_flip_lost[start][2], reset_flip_failing[start][0],
                               reset_flip_failing[start][1], reset_flip_failing[start][2]));
            for (int edges = 0; edges < 3; edges++) begin
                fire(C_RESET_FLIP_SWEEP);
                if (reset_flip_count[start][edges] == 0)
                    fail(C_RESET_FLIP_SWEEP, $sformatf("no case %s with %0d core edges in the pulse", start_label[start],
                                                       edges));
            end
        end
        ring_read_all();
    endtask

    // ========================================================================
    // Run control
    // ========================================================================

    // A stalled or failing run ends at once, so that a broken design costs seconds.
    function automatic void finish_run();
        $display("RUN %s: %0d core cycles, %0d flips, %0d timeouts, %0d recolors, longest path %0d steps, %0d ring reads",
                 test_name, core_cycle, flips_seen, timeouts_seen, recolors_seen, longest_path, reads_done);
        for (int k = 0; k < C_COUNT; k++) begin
            if (enabled[k] && fired[k] == 0) begin
                errors++;
                $display("UNCHECKED %s: its trigger never fired", check_name[k]);
            end else begin
                $display("CHECK %-20s %s %0d, failed %0d", check_name[k], enabled[k] ? "fired" : "off  ", fired[k],
                         failed[k]);
            end
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %0d errors", errors);
        $finish(0);
    endfunction


    initial begin
        string trace;
        switches_clear();
        node_reset();
        expect_image = new();
        foreach (launch_live[k])
            launch_live[k] = 1'b0;
        // a start from all ones must not leave counts behind
        foreach (fired[k]) begin
            fired[k] = 0;
            failed[k] = 0;
        end
        foreach (history_requests[k]) begin
            history_fresh[k] = 1'b0;
            history_requests[k] = 0;
            history_recolors[k] = 0;
            history_timeouts[k] = 0;
            history_allow0[k] = '1;
            history_allow1[k] = '1;
        end
        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("error_limit=%d", error_limit));
        void'($urandom(seed));
        set_flip_bound();
        core_reset_flush();

        // every reset asserts by an edge, after the start state has settled
        #(0.5ns);
        core_rst_n = 1'b0;
        fab_rst_n = 1'b0;
        ring_rst_n = 1'b0;

        foreach (enabled[k])
            enabled[k] = 1'b1;
        enabled[C_COMMAND_STABLE] = 1'b0;
        enabled[C_STATUS_READ] = 1'b0;
        enabled[C_TIMEOUT_APPLIED] = 1'b0;
        enabled[C_TIMEOUT_CYCLE] = 1'b0;
        enabled[C_RESET_PHASE] = 1'b0;
        enabled[C_VECTORS] = 1'b0;
        enabled[C_RESET_FLIP_OUTCOME] = 1'b0;
        enabled[C_RESET_FLIP_STANDBY] = 1'b0;
        enabled[C_RESET_FLIP_BOUNDARY] = 1'b0;
        enabled[C_RESET_FLIP_MAP] = 1'b0;
        enabled[C_RESET_FLIP_SWEEP] = 1'b0;

        case (test_name)
            "workload": test_workload();
            "directed": test_directed();
            "random": test_random();
            "resets": test_resets();
            "reset_sweep": test_reset_sweep();
            "flip": test_flip();
            "ring": test_ring();
            "watchdog": test_watchdog();
            "multiframe": test_multiframe();
            "reset_phase": test_reset_phase();
            "flip_fab_reset": test_flip_fab_reset();
            default: begin
                errors++;
                $display("ERROR unknown test %s", test_name);
            end
        endcase

        wait_idle();
        repeat (20) @(posedge ring_clk);
        finish_run();
    end

    // A failed progress monitor ends the run from here, so that fail() stays small.
    initial begin
        wait (stop_requested);
        finish_run();
    end

    // whole-run limit: the longest run takes about 2 ms of simulated time
    initial begin
        #(6ms);
        errors++;
        $display("ERROR run did not finish in 6 ms of simulated time");
        finish_run();
    end

endmodule
