// ----------------------------------------------------------------------------
// tb_flip_reset.sv    Fab reset at set phases of the flip cycle
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_flip_reset;

    localparam real FAB_PERIOD  = 12.86;
    localparam real RING_PERIOD = 40.0;

    // Reset offsets after the flip cycle's edge, in percent of the fab period
    localparam int  PHASES = 8;
    localparam real PHASE_PERCENT[PHASES] = '{10.0, 22.5, 35.0, 47.5, 60.0, 72.5, 85.0, 95.0};

    localparam logic [2:0] STATUS_OK           = 3'd0;
    localparam logic [2:0] STATUS_FLIP_TIMEOUT = 3'd4;

    real core_period = 7.2727;

    // Whole fab cycles added to each reset offset. Any value above 0 moves
    // the reset out of the flip cycle, which the check must then report.
    int late_cycles = 0;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;
    logic ring_clk = 1'b0;

    always #(core_period / 2.0) core_clk = ~core_clk;
    always #(FAB_PERIOD / 2.0) fab_clk = ~fab_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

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

    // fab_mfp is launched once on request, or every mfp_every slots
    bit mfp_request = 1'b0;
    int mfp_every   = 0;
    int slot        = 0;

    always @(posedge fab_clk) begin
        bit marker;
        marker = mfp_request || (mfp_every > 0 && slot % mfp_every == 0);
        if (marker)
            slot = 0;
        mfp_request = 1'b0;
        fab_slot <= #(1ns) 8'(slot);
        fab_mfp  <= #(1ns) marker;
        slot = (slot + 1) % 256;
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
    // Cases
    // ========================================================================

    int errors     = 0;
    int cases      = 0;
    int flips_seen = 0;
    int retaken    = 0;
    int lost       = 0;

    function automatic void error(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    task automatic fab_reset(realtime moment);
        if (moment > $realtime)
            #(moment - $realtime);
        fab_rst_n = 1'b0;
        #(4.0 * FAB_PERIOD);
        fab_rst_n = 1'b1;
    endtask

    // One COMMIT whose flip cycle takes a fab reset at the given phase. The
    // flip cycle is found at the macro pins by the enable monitor. A reset in
    // it comes before the flip edge, so the flip must be taken again at the
    // first fab_mfp after release and the COMMIT complete with OK.
    task automatic flip_case(real percent, bit from_reset);
        logic [5:0]  tag;
        int unsigned commands;
        int unsigned done_before;
        int unsigned flips_before;
        int          waited;
        realtime     moment;
        string       late;
        string       start;

        cases++;
        tag = 6'(cases);

        // page-valid 0 before the flip
        if (from_reset) begin
            @(posedge fab_clk);
            fab_reset($realtime + 1.0);
            repeat (50) @(posedge core_clk);
        end

        commands    = commit_commands;
        done_before = completions;
        send({2'b11, 24'd0, tag});
        waited = 0;
        while (commit_commands == commands && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        if (commit_commands == commands) begin
            error($sformatf("case %0d: no COMMIT command", cases));
            return;
        end

        // request raised, synchronized and armed, then one fab_mfp
        repeat (24) @(posedge core_clk);
        @(negedge fab_clk);
        flips_before = enable_watch::flip_cycles;
        mfp_request  = 1'b1;
        waited = 0;
        while (enable_watch::flip_cycles == flips_before && waited < 6) begin
            @(posedge fab_clk);
            #(0.1);
            waited++;
        end

        if (enable_watch::flip_cycles == flips_before) begin
            error($sformatf("case %0d: no flip cycle at the macro pins after fab_mfp", cases));
        end else begin
            flips_seen++;
            moment = enable_watch::flip_edge + (late_cycles + percent / 100.0) * FAB_PERIOD;
            late  = late_cycles > 0 ? $sformatf(" plus %0d cycles", late_cycles) : "";
            start = from_reset ? "page-valid clear" : "page-valid set";
            $display("NOTE case %0d: flip cycle edge at %0.3f ns, fab reset at %0.3f ns (%0.1f%% of the period%s), %s",
                     cases, enable_watch::flip_edge, moment, percent, late, start);
            fab_reset(moment);
        end

        // the flip again, at the first fab_mfp after release
        mfp_every = 64;
        waited = 0;
        while (completions == done_before && waited < 40000) begin
            @(posedge core_clk);
            waited++;
        end
        mfp_every = 0;

        if (completions == done_before) begin
            error($sformatf("case %0d: the COMMIT did not complete", cases));
        end else if (done_tag !== tag) begin
            error($sformatf("case %0d: completion tag %0d, COMMIT tag %0d", cases, done_tag, tag));
        end else if (done_status === STATUS_OK && done_slot === {7'd0, commit_page} && fab_page === commit_page) begin
            retaken++;
        end else if (late_cycles > 0 && done_status === STATUS_FLIP_TIMEOUT) begin
            lost++;
        end else begin
            error($sformatf("case %0d: COMMIT status %0d page %0d, target %0d, fab_page %b", cases, done_status,
                            done_slot, commit_page, fab_page));
        end

        // the standby rewrite that a page-valid fall starts
        repeat (400) @(posedge core_clk);
    endtask

    initial begin
        int waited;

        void'($value$plusargs("period_ns=%f", core_period));
        void'($value$plusargs("late_cycles=%d", late_cycles));

        // power-on
        #(0.5);
        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #(1.0);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        ring_rst_n = 1'b1;
        waited = 0;
        while (req_ready !== 1'b1 && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        if (req_ready !== 1'b1)
            error("req_ready never rose after power-on");

        for (int from_reset = 1; from_reset >= 0; from_reset--)
            for (int phase = 0; phase < PHASES; phase++)
                if (errors == 0)
                    flip_case(PHASE_PERCENT[phase], from_reset[0]);

        $display("DIRECTED %0d cases, %0d flip cycles found, %0d flips taken again, %0d lost, %0d errors",
                 cases, flips_seen, retaken, lost, errors);
        if (errors == 0 && cases == 2 * PHASES && flips_seen == cases)
            $display("DIRECTED PASS");
        else
            $display("DIRECTED FAIL");
        $finish;
    end

    // Run time bound
    initial begin
        #(10ms);
        error("run time bound reached");
        $display("DIRECTED FAIL");
        $finish;
    end

endmodule
