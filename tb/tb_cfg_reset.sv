// ----------------------------------------------------------------------------
// tb_cfg_reset.sv    Domain resets across the cfg_sync capture edges
// ----------------------------------------------------------------------------

`timescale 1ns/1fs

module tb_cfg_reset;

    localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0002_0000;

    localparam longint FS_PER_NS = 1_000_000;

    // Capture window
    // A launch bit that changes within 0.5 ns of a capture edge is taken as
    // unknown. This bounds the setup and hold of the kit's flops at the slow
    // corner for data slews up to about 0.85 ns.
    localparam longint SETUP_FS = 500_000;
    localparam longint HOLD_FS  = 500_000;

    localparam longint STALL_FS = 20_000 * FS_PER_NS;
    localparam longint NEVER_FS = -(64'sd1 <<< 60);
    localparam int     MESSAGES = 30;

    // ========================================================================
    // Clocks
    // ========================================================================

    real core_period_ns = 7.2727;
    real ring_period_ns = 40.0137;
    real fab_period_ns  = 12.86;

    longint core_period_fs;
    longint ring_period_fs;
    longint fab_period_fs;
    longint core_first_fs;
    longint ring_first_fs;
    longint fab_first_fs;
    bit     clocks_set = 1'b0;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic fab_clk  = 1'b0;

    function automatic longint now_fs();
        return longint'($realtime * FS_PER_NS);
    endfunction

    task automatic wait_until(input longint time_fs);
        if (time_fs > now_fs())
            #(real'(time_fs - now_fs()) / FS_PER_NS);
    endtask

    // Edges stay on a fixed grid of whole femtoseconds, so that the
    // capture edges can be predicted exactly
    initial begin
        longint edge_fs;
        wait (clocks_set);
        edge_fs = core_first_fs;
        forever begin
            wait_until(edge_fs);
            core_clk = 1'b1;
            wait_until(edge_fs + core_period_fs / 2);
            core_clk = 1'b0;
            edge_fs += core_period_fs;
        end
    end

    initial begin
        longint edge_fs;
        wait (clocks_set);
        edge_fs = ring_first_fs;
        forever begin
            wait_until(edge_fs);
            ring_clk = 1'b1;
            wait_until(edge_fs + ring_period_fs / 2);
            ring_clk = 1'b0;
            edge_fs += ring_period_fs;
        end
    end

    initial begin
        longint edge_fs;
        wait (clocks_set);
        edge_fs = fab_first_fs;
        forever begin
            wait_until(edge_fs);
            fab_clk = 1'b1;
            wait_until(edge_fs + fab_period_fs / 2);
            fab_clk = 1'b0;
            edge_fs += fab_period_fs;
        end
    end

    // First rising edge strictly after a time
    function automatic longint edge_after(input bit core, input longint time_fs);
        longint first_fs;
        longint period_fs;
        first_fs  = core ? core_first_fs : ring_first_fs;
        period_fs = core ? core_period_fs : ring_period_fs;
        if (time_fs < first_fs)
            return first_fs;
        return first_fs + ((time_fs - first_fs) / period_fs + 1) * period_fs;
    endfunction

    // Capture edge of the round after the one launched at launch_fs. Each
    // step is a two-stage synchronizer followed by the edge that acts on
    // it: capture, request withdrawn, acknowledge low, next launch.
    function automatic longint next_capture(input bit status_side, input longint launch_fs);
        bit     receiver_core;
        longint receiver_fs;
        longint launcher_fs;
        longint capture_fs;
        longint drop_fs;
        longint idle_fs;
        longint relaunch_fs;
        receiver_core = !status_side;
        receiver_fs   = receiver_core ? core_period_fs : ring_period_fs;
        launcher_fs   = receiver_core ? ring_period_fs : core_period_fs;
        capture_fs    = edge_after(receiver_core, launch_fs) + 2 * receiver_fs;
        drop_fs       = edge_after(!receiver_core, capture_fs) + 2 * launcher_fs;
        idle_fs       = edge_after(receiver_core, drop_fs) + 2 * receiver_fs;
        relaunch_fs   = edge_after(!receiver_core, idle_fs) + 2 * launcher_fs;
        return edge_after(receiver_core, relaunch_fs) + 2 * receiver_fs;
    endfunction

    // ========================================================================
    // Resets and block
    // ========================================================================

    logic ring_pin_n = 1'b0;
    logic core_pin_n = 1'b0;
    logic fab_pin_n  = 1'b0;
    logic ring_rst_n;
    logic core_rst_n;
    logic fab_rst_n;

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (ring_rst_n)
    );

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n_in  (fab_pin_n),
        .scan_mode (1'b0),
        .rst_n_out (fab_rst_n)
    );

    logic [31:0] ring_flip_timeout;
    logic [31:0] core_flip_timeout;
    logic [31:0] core_status;
    logic [31:0] core_requests;
    logic [31:0] core_recolors;
    logic [31:0] core_timeouts;
    logic [31:0] ring_status;
    logic [31:0] ring_requests;
    logic [31:0] ring_recolors;
    logic [31:0] ring_timeouts;

    cfg_sync dut (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_rst_n),
        .ring_flip_timeout (ring_flip_timeout),
        .core_flip_timeout (core_flip_timeout),
        .core_status       (core_status),
        .core_requests     (core_requests),
        .core_recolors     (core_recolors),
        .core_timeouts     (core_timeouts),
        .fab_parity_error  (1'b0),
        .ring_status       (ring_status),
        .ring_requests     (ring_requests),
        .ring_recolors     (ring_recolors),
        .ring_timeouts     (ring_timeouts)
    );

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Every value ever driven, with the launch words' reset values
    bit timeout_values  [bit [31:0]];
    bit status_values   [bit [4:0]];
    bit requests_values [bit [31:0]];
    bit recolors_values [bit [31:0]];
    bit timeouts_values [bit [31:0]];

    int unsigned writes = 0;

    // Distinct for every write number, and far from the reset value
    function automatic logic [31:0] written_word(input int unsigned number);
        return (number * 32'h9E37_79B9) ^ 32'h5A5A_C3C3;
    endfunction

    function automatic logic [4:0] status_bits(input logic [31:0] status);
        return {status[5], status[3:0]};
    endfunction

    // FLIP_TIMEOUT written on every ring edge
    always @(posedge ring_clk) begin
        logic [31:0] word;
        writes++;
        word = written_word(writes);
        timeout_values[word] = 1'b1;
        ring_flip_timeout <= word;
    end

    // Status and counters moving on every core edge
    always @(posedge core_clk) begin
        logic [31:0] status;
        logic [31:0] requests;
        logic [31:0] recolors;
        logic [31:0] timeouts;
        status   = $urandom;
        requests = core_requests + 32'd1;
        recolors = core_recolors + 32'($urandom_range(0, 1));
        timeouts = core_timeouts + 32'($urandom_range(0, 3) == 0);
        status_values[status_bits(status)] = 1'b1;
        requests_values[requests] = 1'b1;
        recolors_values[recolors] = 1'b1;
        timeouts_values[timeouts] = 1'b1;
        core_status   <= status;
        core_requests <= requests;
        core_recolors <= recolors;
        core_timeouts <= timeouts;
    end

    // ========================================================================
    // Trial groups
    // ========================================================================

    localparam int GROUP_START        = 0;
    localparam int GROUP_RING_LAUNCH  = 1;
    localparam int GROUP_CORE_LAUNCH  = 2;
    localparam int GROUP_RING_RECEIVE = 3;
    localparam int GROUP_CORE_RECEIVE = 4;
    localparam int GROUPS             = 5;

    string group_names [GROUPS] = '{
        "start-up and end",
        "ring reset, core capture",
        "core reset, ring capture",
        "ring reset, ring capture",
        "core reset, core capture"
    };

    int current_group = GROUP_START;

    int unsigned trials    [GROUPS];
    int unsigned captures  [GROUPS];
    int unsigned withdrawn [GROUPS];
    int unsigned at_reset  [GROUPS];
    int unsigned failures  [GROUPS];
    int unsigned side_captures [2];
    int unsigned launch_faults = 0;
    int unsigned messages = 0;

    function automatic void fail(input int group, input string text);
        failures[group]++;
        messages++;
        if (messages <= MESSAGES)
            $error("%s", text);
        else if (messages == MESSAGES + 1)
            $display("NOTE further failures are counted, not printed");
    endfunction

    // ========================================================================
    // Capture monitors
    // ========================================================================

    // Side 0 is FLIP_TIMEOUT (ring to core), side 1 the status words (core
    // to ring). The status side's word is STATUS, REQUESTS, RECOLORS and
    // TIMEOUTS, from the top.
    logic [100:0] timeout_word;
    logic [100:0] status_word;

    assign timeout_word = {69'd0, dut.timeout_launch};
    assign status_word  = {dut.status_launch, dut.requests_launch, dut.recolors_launch, dut.timeouts_launch};

    longint changed_fs [2][101];
    logic [100:0] previous_word [2];
    longint last_capture_fs [2] = '{NEVER_FS, NEVER_FS};
    longint closest_before_fs = 64'sd1 <<< 60;
    longint closest_after_fs  = 64'sd1 <<< 60;
    longint ring_reset_fs = NEVER_FS;
    longint core_reset_fs = NEVER_FS;

    initial begin
        foreach (changed_fs[side, bit_index])
            changed_fs[side][bit_index] = NEVER_FS;
    end

    // A launch word must stay as it is while its request is high. A change
    // at the edge that raises the request is the launch itself.
    longint request_rise_fs [2] = '{NEVER_FS, NEVER_FS};
    longint request_fall_fs [2] = '{NEVER_FS, NEVER_FS};

    always @(posedge dut.timeout_request) request_rise_fs[0] = now_fs();
    always @(negedge dut.timeout_request) request_fall_fs[0] = now_fs();
    always @(posedge dut.status_request)  request_rise_fs[1] = now_fs();
    always @(negedge dut.status_request)  request_fall_fs[1] = now_fs();

    function automatic void note_change(input bit side, input logic [100:0] word);
        longint time_fs;
        time_fs = now_fs();
        if (request_rise_fs[side] != NEVER_FS && request_rise_fs[side] < time_fs
                && (request_fall_fs[side] < request_rise_fs[side] || request_fall_fs[side] == time_fs)) begin
            launch_faults++;
            fail(current_group, $sformatf("LAUNCH FAULT %s side at %0.4f ns: the launch word changed while its request was high",
                                          side ? "status" : "timeout", real'(time_fs) / FS_PER_NS));
        end
        for (int bit_index = 0; bit_index < 101; bit_index++)
            if (word[bit_index] !== previous_word[side][bit_index])
                changed_fs[side][bit_index] = time_fs;
        previous_word[side] = word;
        if (last_capture_fs[side] != NEVER_FS && time_fs - last_capture_fs[side] < closest_after_fs)
            closest_after_fs = time_fs - last_capture_fs[side];
    endfunction

    always @(timeout_word) note_change(1'b0, timeout_word);
    always @(status_word)  note_change(1'b1, status_word);

    always @(negedge ring_pin_n) ring_reset_fs = now_fs();
    always @(negedge core_pin_n) core_reset_fs = now_fs();

    // One word of a capture against the values driven on its input
    function automatic string word_fault(input string name, input logic [31:0] word, input bit known);
        if ($isunknown(word))
            return $sformatf(" %s %h unknown or changed within the window,", name, word);
        if (!known)
            return $sformatf(" %s %h never driven,", name, word);
        return "";
    endfunction

    // Called at the capture edge, before the block's registers update. The
    // check runs once the window has closed.
    task automatic capture(input bit side, input logic [100:0] word, input logic request);
        int     group;
        longint edge_fs;
        longint latest_fs;
        longint reset_fs;
        logic [100:0] seen;
        string        faults;

        group   = current_group;
        edge_fs = now_fs();
        last_capture_fs[side] = edge_fs;
        latest_fs = NEVER_FS;
        for (int bit_index = 0; bit_index < 101; bit_index++)
            if (changed_fs[side][bit_index] > latest_fs && changed_fs[side][bit_index] <= edge_fs)
                latest_fs = changed_fs[side][bit_index];
        if (latest_fs != NEVER_FS && edge_fs - latest_fs < closest_before_fs)
            closest_before_fs = edge_fs - latest_fs;

        #((HOLD_FS + 1) * 1.0 / FS_PER_NS);

        seen = word;
        for (int bit_index = 0; bit_index < 101; bit_index++)
            if (changed_fs[side][bit_index] >= edge_fs - SETUP_FS)
                seen[bit_index] = 1'bx;

        captures[group]++;
        side_captures[side]++;
        if (request !== 1'b1)
            withdrawn[group]++;
        reset_fs = side ? core_reset_fs : ring_reset_fs;
        if (reset_fs >= edge_fs - SETUP_FS && reset_fs <= edge_fs + HOLD_FS)
            at_reset[group]++;

        if (side) begin
            faults = {word_fault("STATUS", {27'd0, seen[100:96]}, status_values.exists(seen[100:96])),
                      word_fault("REQUESTS", seen[95:64], requests_values.exists(seen[95:64])),
                      word_fault("RECOLORS", seen[63:32], recolors_values.exists(seen[63:32])),
                      word_fault("TIMEOUTS", seen[31:0], timeouts_values.exists(seen[31:0]))};
        end else begin
            faults = word_fault("FLIP_TIMEOUT", seen[31:0], timeout_values.exists(seen[31:0]));
        end
        if (faults != "")
            fail(group, $sformatf("CAPTURE FAULT %s side at %0.4f ns:%s", side ? "status" : "timeout",
                                  real'(edge_fs) / FS_PER_NS, faults.substr(0, faults.len() - 2)));
    endtask

    // The delay inside covers less than one receiver cycle, so no capture
    // edge is missed
    always @(posedge core_clk) begin
        if (dut.core_rst_n === 1'b1 && dut.timeout_request_sync === 1'b1 && dut.timeout_ack === 1'b0)
            capture(1'b0, timeout_word, dut.timeout_request);
    end

    always @(posedge ring_clk) begin
        if (dut.ring_rst_n === 1'b1 && dut.status_request_sync === 1'b1 && dut.status_ack === 1'b0)
            capture(1'b1, status_word, dut.status_request);
    end

    // ========================================================================
    // Trials
    // ========================================================================

    // Launches of one side, with a limit on the wait
    task automatic wait_launches(input bit side, input int count);
        bit stalled;
        stalled = 1'b0;
        fork
            repeat (count) begin
                if (side)
                    @(posedge dut.status_request);
                else
                    @(posedge dut.timeout_request);
            end
            begin
                wait_until(now_fs() + STALL_FS);
                stalled = 1'b1;
            end
        join_any
        disable fork;
        if (stalled)
            fail(current_group, $sformatf("HANDSHAKE STALL %s side, no launch for %0d ns",
                                          side ? "status" : "timeout", STALL_FS / FS_PER_NS));
    endtask

    // One reset of a single domain, offset from a predicted capture edge.
    // The handshake runs a few rounds first, then the next capture edge is
    // predicted from a launch.
    task automatic trial(input int group, input longint offset_fs, input int hold_cycles);
        bit     side;
        bit     ring_reset;
        longint launch_fs;
        longint capture_fs;
        longint reset_fs;

        side       = group == GROUP_CORE_LAUNCH || group == GROUP_RING_RECEIVE;
        ring_reset = group == GROUP_RING_LAUNCH || group == GROUP_RING_RECEIVE;
        current_group = group;

        wait_launches(side, 4);
        launch_fs  = now_fs();
        capture_fs = next_capture(side, launch_fs);
        reset_fs   = capture_fs + offset_fs;
        if (reset_fs <= now_fs())
            $fatal(1, "trial reset at %0d fs is already past", reset_fs);
        wait_until(reset_fs);

        // A reset after the window must find the capture at the predicted edge
        if (offset_fs > HOLD_FS && last_capture_fs[side] != capture_fs)
            fail(group, $sformatf("PREDICTION MISS %s side, capture predicted at %0.4f ns, last seen at %0.4f ns",
                                  side ? "status" : "timeout", real'(capture_fs) / FS_PER_NS,
                                  real'(last_capture_fs[side]) / FS_PER_NS));

        if (ring_reset)
            ring_pin_n = 1'b0;
        else
            core_pin_n = 1'b0;
        wait_until(reset_fs + hold_cycles * ring_period_fs);
        ring_pin_n = 1'b1;
        core_pin_n = 1'b1;
        trials[group]++;
    endtask

    // Offsets from -150 ns to +10 ns in coarse steps, and in fine steps
    // within 1 ns of the edge
    task automatic sweep(input int group, input longint coarse_fs, input longint fine_fs);
        int number;
        number = 0;
        for (longint offset_fs = -150 * FS_PER_NS; offset_fs <= 10 * FS_PER_NS; offset_fs += coarse_fs) begin
            if (offset_fs >= -FS_PER_NS && offset_fs <= FS_PER_NS)
                continue;
            trial(group, offset_fs, 1 + number % 3);
            number++;
        end
        for (longint offset_fs = -FS_PER_NS; offset_fs <= FS_PER_NS; offset_fs += fine_fs) begin
            trial(group, offset_fs, 1 + number % 3);
            number++;
        end
    endtask

    // ========================================================================
    // Run
    // ========================================================================

    initial begin
        int unsigned total_trials;
        int unsigned total_captures;
        int unsigned total_failures;
        bit          passed;
        string       label;

        void'($value$plusargs("core_period_ns=%f", core_period_ns));
        void'($value$plusargs("ring_period_ns=%f", ring_period_ns));

        // Free phases, from the seed
        core_period_fs = 2 * longint'(core_period_ns * FS_PER_NS / 2.0);
        ring_period_fs = 2 * longint'(ring_period_ns * FS_PER_NS / 2.0);
        fab_period_fs  = 2 * longint'(fab_period_ns * FS_PER_NS / 2.0);
        core_first_fs  = FS_PER_NS + longint'($urandom_range(0, 999_999)) * core_period_fs / 1_000_000;
        ring_first_fs  = FS_PER_NS + longint'($urandom_range(0, 999_999)) * ring_period_fs / 1_000_000;
        fab_first_fs   = FS_PER_NS + longint'($urandom_range(0, 999_999)) * fab_period_fs / 1_000_000;

        ring_flip_timeout = written_word(0);
        core_status       = $urandom;
        core_requests     = $urandom;
        core_recolors     = $urandom;
        core_timeouts     = $urandom;
        timeout_values[ring_flip_timeout]       = 1'b1;
        status_values[status_bits(core_status)] = 1'b1;
        requests_values[core_requests]          = 1'b1;
        recolors_values[core_recolors]          = 1'b1;
        timeouts_values[core_timeouts]          = 1'b1;

        // Reset values of the launch words
        timeout_values[TIMEOUT_DEFAULT] = 1'b1;
        status_values[5'd0]             = 1'b1;
        requests_values[32'd0]          = 1'b1;
        recolors_values[32'd0]          = 1'b1;
        timeouts_values[32'd0]          = 1'b1;

        clocks_set = 1'b1;

        $display("NOTE core %0.4f ns from %0.6f ns, ring %0.4f ns from %0.6f ns", real'(core_period_fs) / FS_PER_NS,
                 real'(core_first_fs) / FS_PER_NS, real'(ring_period_fs) / FS_PER_NS, real'(ring_first_fs) / FS_PER_NS);

        // All three resets together, released at unrelated times
        #(130.3ns) fab_pin_n = 1'b1;
        #(41.7ns) core_pin_n = 1'b1;
        #(23.9ns) ring_pin_n = 1'b1;

        // Launch resets across the receiver's capture edge
        sweep(GROUP_RING_LAUNCH, FS_PER_NS, FS_PER_NS / 20);
        sweep(GROUP_CORE_LAUNCH, FS_PER_NS, FS_PER_NS / 20);

        // Receiver resets across its own capture edge
        sweep(GROUP_RING_RECEIVE, 5 * FS_PER_NS, FS_PER_NS / 4);
        sweep(GROUP_CORE_RECEIVE, 5 * FS_PER_NS, FS_PER_NS / 4);

        // Both sides after the last reset
        current_group = GROUP_START;
        wait_launches(1'b0, 4);
        wait_launches(1'b1, 4);

        // Summary
        total_trials   = 0;
        total_captures = 0;
        total_failures = 0;
        for (int group = 0; group < GROUPS; group++) begin
            total_trials   += trials[group];
            total_captures += captures[group];
            total_failures += failures[group];
            label = {group_names[group], ":"};
            while (label.len() < 26)
                label = {label, " "};
            $display("CFG RESET %s %4d trials, %6d captures, %4d withdrawn, %3d at the reset edge, %4d failures",
                     label, trials[group], captures[group], withdrawn[group], at_reset[group], failures[group]);
        end
        $display("CFG RESET core %0.4f ns, ring %0.4f ns: %0d trials, %0d captures checked, %0d failures, %0d of them launch words changed under a high request",
                 real'(core_period_fs) / FS_PER_NS, real'(ring_period_fs) / FS_PER_NS, total_trials,
                 total_captures, total_failures, launch_faults);
        if (total_captures > 0)
            $display("CFG RESET closest launch change %0.4f ns before and %0.4f ns after a capture edge",
                     real'(closest_before_fs) / FS_PER_NS, real'(closest_after_fs) / FS_PER_NS);

        // A sweep that never met a withdrawn request, or never put the
        // reset inside the window, has not tested the fault
        passed = total_failures == 0 && side_captures[0] > 0 && side_captures[1] > 0;
        for (int group = 0; group < GROUPS; group++)
            if (captures[group] == 0)
                passed = 1'b0;
        for (int group = GROUP_RING_LAUNCH; group <= GROUP_CORE_LAUNCH; group++)
            if (withdrawn[group] == 0 || at_reset[group] == 0)
                passed = 1'b0;

        if (passed)
            $display("CFG RESET PASS");
        else
            $fatal(1, "CFG RESET FAIL");
        $finish;
    end

endmodule
