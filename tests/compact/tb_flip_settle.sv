// ----------------------------------------------------------------------------
// tb_flip_settle.sv    Flip request settled at set multiframe edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_flip_settle;

    localparam real FAB_PERIOD  = 12.86;
    localparam real RING_PERIOD = 40.0;

    // fab_clk rises first at this time, which sets its phase to core_clk
    localparam real FAB_START = 2.5;

    // Slots between markers once the first one has been sent
    localparam int  MULTIFRAME = 32;

    localparam logic [2:0] STATUS_OK = 3'd0;

    // Cases by the edge of the multiframe slot at which the synchronizer's
    // output rises: E1, E-1 and E0. The E0 case comes last, because the two
    // revisions leave it on different pages for one multiframe.
    localparam int CASES = 3;
    localparam string CASE_NAME[CASES] = '{"E1", "E-1", "E0"};

    // Fab edge after the request's launch at which fab_mfp is launched. The
    // synchronizer's output rises at the second.
    localparam int MARKER_EDGE[CASES] = '{1, 3, 2};

    // Flip expected at the marker (1), at the next marker (0) or at either,
    // where the revisions differ (-1)
    localparam int AT_MARKER[CASES] = '{0, 1, -1};

    real core_period = 7.2727;

    // ========================================================================
    // Clocks
    // ========================================================================

    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;
    logic ring_clk = 1'b0;

    always #(core_period / 2.0) core_clk = ~core_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    initial begin
        #(FAB_START);
        forever begin
            fab_clk = 1'b1;
            #(FAB_PERIOD / 2.0);
            fab_clk = 1'b0;
            #(FAB_PERIOD / 2.0);
        end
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

    // fab_mfp is launched once on request, then every mfp_every slots
    bit      mfp_request = 1'b0;
    int      mfp_every   = 0;
    int      slot        = 0;
    longint  fab_edges   = 0;
    longint  marker_edge = -1;
    logic    sync_before;

    // The synchronizer output is read in the marker edge's active region,
    // before the edge's register updates.
    always @(posedge fab_clk) begin
        bit marker;
        fab_edges++;
        marker = mfp_request || (mfp_every > 0 && slot % mfp_every == 0);
        if (mfp_request) begin
            marker_edge = fab_edges;
            sync_before = dut.u_page_flip.request_sync;
        end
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

    int errors    = 0;
    int cases     = 0;
    int triggers  = 0;
    int at_marker = 0;
    int at_next   = 0;

    function automatic void error(string text);
        errors++;
        if (errors <= 20)
            $display("ERROR at %0.3f ns: %s", $realtime, text);
    endfunction

    task automatic fab_edges_wait(longint edge_number);
        while (fab_edges < edge_number)
            @(posedge fab_clk);
        #(0.1);
    endtask

    // One COMMIT whose request is met by a single fab_mfp, launched at the
    // case's fab edge after the request leaves the core
    task automatic settle_case(int index);
        logic [5:0]  tag;
        int unsigned commands;
        int unsigned done_before;
        int          waited;
        realtime     launch;
        realtime     lead;
        logic        sync_after;
        logic        sync_first;
        string       note;
        int          taken;

        cases++;

        // one new connection, so that the two pages differ
        tag = 6'(2 * cases - 1);
        done_before = completions;
        send({2'b01, 4'(index), 4'(index + 4), 8'(10 * index + 1), 8'(10 * index + 2), tag});
        waited = 0;
        while (completions == done_before && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        if (completions == done_before || done_tag !== tag || done_status !== STATUS_OK) begin
            error($sformatf("case %s: the ADD did not complete with OK", CASE_NAME[index]));
            return;
        end

        tag = 6'(2 * cases);
        commands    = commit_commands;
        done_before = completions;
        send({2'b11, 24'd0, tag});

        fork
            @(posedge dut.u_page_flip.request_launch);
            repeat (5000) @(posedge core_clk);
        join_any
        disable fork;
        if (dut.u_page_flip.request_launch !== 1'b1 || commit_commands == commands) begin
            error($sformatf("case %s: no flip request after the COMMIT", CASE_NAME[index]));
            return;
        end
        launch = $realtime;

        // marker at the case's edge
        if (MARKER_EDGE[index] == 1)
            mfp_request = 1'b1;
        @(posedge fab_clk);
        lead = $realtime - launch;
        sync_first = dut.u_page_flip.request_sync;
        if (lead < 0.5)
            error($sformatf("case %s: fab_clk rose %0.3f ns after the launch", CASE_NAME[index], lead));
        if (MARKER_EDGE[index] > 1) begin
            for (int k = 2; k < MARKER_EDGE[index]; k++)
                @(posedge fab_clk);
            #(0.1);
            mfp_request = 1'b1;
            @(posedge fab_clk);
        end
        #(0.1);
        sync_after = dut.u_page_flip.request_sync;
        mfp_every  = MULTIFRAME;

        // The synchronizer's output rises at the launch's second fab edge,
        // which is E1, E-1 or E0 of the marker's slot.
        case (MARKER_EDGE[index])
            1:       if (sync_first === 1'b0 && sync_before === 1'b0 && sync_after === 1'b0) triggers++;
            2:       if (sync_before === 1'b0 && sync_after === 1'b1) triggers++;
            default: if (sync_before === 1'b1 && sync_first === 1'b0) triggers++;
        endcase
        note = $sformatf("request launched at %0.3f ns, %0.3f ns before fab_clk", launch, lead);
        $display("NOTE case %s: %s, fab_mfp from fab edge %0d, request_sync %b before it and %b after",
                 CASE_NAME[index], note, marker_edge, sync_before, sync_after);

        // fab_page changes at E3 of the slot that takes the flip
        fab_edges_wait(marker_edge + 3);
        taken = -1;
        if (fab_page === commit_page) begin
            taken = 1;
        end else begin
            fab_edges_wait(marker_edge + MULTIFRAME + 3);
            if (fab_page === commit_page)
                taken = 0;
        end
        if (taken < 0) begin
            error($sformatf("case %s: fab_page %b, not the target %b, after two markers", CASE_NAME[index], fab_page,
                            commit_page));
        end else begin
            if (taken == 1)
                at_marker++;
            else
                at_next++;
            $display("NOTE case %s: flip to page %b at E3 of the %s marker", CASE_NAME[index], commit_page,
                     taken == 1 ? "first" : "next");
            if (AT_MARKER[index] >= 0 && taken != AT_MARKER[index])
                error($sformatf("case %s: flip at the %s marker", CASE_NAME[index], taken == 1 ? "first" : "next"));
        end

        waited = 0;
        while (completions == done_before && waited < 5000) begin
            @(posedge core_clk);
            waited++;
        end
        mfp_every = 0;
        if (completions == done_before)
            error($sformatf("case %s: the COMMIT did not complete", CASE_NAME[index]));
        else if (done_tag !== tag || done_status !== STATUS_OK || done_slot !== {7'd0, commit_page})
            error($sformatf("case %s: completion tag %0d status %0d page %0d, COMMIT tag %0d page %0d", CASE_NAME[index],
                            done_tag, done_status, done_slot, tag, commit_page));

        // the standby rewrite and an idle handshake before the next COMMIT
        repeat (300) @(posedge core_clk);
    endtask

    initial begin
        int waited;

        void'($value$plusargs("period_ns=%f", core_period));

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

        for (int index = 0; index < CASES; index++)
            if (errors == 0)
                settle_case(index);

        $display("DIRECTED %0d cases, %0d triggers, %0d flips at the marker, %0d at the next, %0d errors", cases,
                 triggers, at_marker, at_next, errors);
        if (errors == 0 && cases == CASES && triggers == CASES)
            $display("DIRECTED PASS");
        else
            $display("DIRECTED FAIL");
        $finish;
    end

    // Run time bound
    initial begin
        #(1ms);
        error("run time bound reached");
        $display("DIRECTED FAIL");
        $finish;
    end

endmodule
