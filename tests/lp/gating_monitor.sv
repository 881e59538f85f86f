// ----------------------------------------------------------------------------
// gating_monitor.sv    Clock gate and page read counts, low-power stepping
// ----------------------------------------------------------------------------

module gating_monitor (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             fab_clk,
    input  logic             fab_rst_n,

    // single-port macros: map_sel, map_vld, row_map, col_map
    input  logic [3:0]       sram_address_clk,
    input  logic [3:0]       sram_data_clk,
    input  logic [3:0]       sram_capture_clk,
    input  logic [3:0]       sram_enable,
    input  logic [3:0]       sram_write,
    input  logic [3:0]       sram_read,

    // page macros: page0_0 to page1_2, write port
    input  logic [5:0]       page_write_clk,
    input  logic [5:0]       page_write_strobe,

    // controller: request, watchdog, done, counter
    input  logic [3:0]       control_clk,
    input  logic [3:0]       control_state,
    input  logic             done_valid,

    // page macros, read port
    input  logic [5:0]       page_read,
    input  logic [5:0][7:0]  page_read_addr,
    input  logic             page_valid,
    input  logic             page_select,
    input  logic             flip_ack,

    input  int               bench_errors
);

    localparam int GATES     = 22;
    localparam int MACROS    = 6;
    localparam int LAST_SLOT = 251;

    // sched_ctrl state codes (state_t)
    // A changed encoding shows up as unneeded and missed edges, not as a pass.
    localparam logic [3:0] STATE_DECODE      = 4'd5;
    localparam logic [3:0] STATE_COMMIT_FLIP = 4'd12;

    string gate_name[GATES] = '{
        "u_map_sel.u_address_gate", "u_map_vld.u_address_gate", "u_row_map.u_address_gate",
        "u_col_map.u_address_gate", "u_map_sel.u_data_gate", "u_map_vld.u_data_gate",
        "u_row_map.u_data_gate", "u_col_map.u_data_gate", "u_map_sel.u_capture_gate",
        "u_map_vld.u_capture_gate", "u_row_map.u_capture_gate", "u_col_map.u_capture_gate",
        "u_page0_0.u_write_gate", "u_page0_1.u_write_gate", "u_page0_2.u_write_gate",
        "u_page1_0.u_write_gate", "u_page1_1.u_write_gate", "u_page1_2.u_write_gate",
        "u_sched_ctrl.u_request_gate", "u_sched_ctrl.u_watchdog_gate", "u_sched_ctrl.u_done_gate",
        "u_sched_ctrl.u_counter_gate"
    };

    string macro_name[MACROS] = '{
        "u_page0_0", "u_page0_1", "u_page0_2", "u_page1_0", "u_page1_1", "u_page1_2"
    };

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic [GATES-1:0] gated_clk;
    logic [GATES-1:0] need;
    int unsigned      edges[GATES];
    int unsigned      pulses[GATES];
    int unsigned      needed[GATES];
    int unsigned      blocked[GATES];
    int unsigned      unneeded[GATES];
    int unsigned      missed[GATES];
    int unsigned      excluded[GATES];
    int unsigned      glitches[GATES];

    // What each unit needs
    // Address and data registers are needed where the macro takes them at
    // the next edge (strobe high there), capture registers where the macro
    // read at the edge before. The request register is needed where the
    // controller enters DECODE, the watchdog wherever it ends an edge in
    // COMMIT_FLIP, the completion fields where req_done_valid rises with the
    // edge and the counters where req_done_valid was high before it.
    assign gated_clk = {control_clk, page_write_clk, sram_capture_clk, sram_data_clk, sram_address_clk};

    assign need[3:0]   = sram_enable;
    assign need[7:4]   = sram_enable & sram_write;
    assign need[11:8]  = sram_enable & sram_read;
    assign need[17:12] = page_write_strobe;
    assign need[18]    = control_state == STATE_DECODE;
    assign need[19]    = control_state == STATE_COMMIT_FLIP;
    assign need[20]    = done_valid;
    assign need[21]    = done_valid;

    localparam int LAG[GATES] = '{
        1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 0
    };

    for (genvar gate = 0; gate < GATES; gate++) begin : tally
        gate_tally #(
            .LAG (LAG[gate])
        ) u_tally (
            .clk       (core_clk),
            .gated_clk (gated_clk[gate]),
            .active    (core_rst_n),
            .need      (need[gate]),
            .edges     (edges[gate]),
            .pulses    (pulses[gate]),
            .needed    (needed[gate]),
            .blocked   (blocked[gate]),
            .unneeded  (unneeded[gate]),
            .missed    (missed[gate]),
            .excluded  (excluded[gate]),
            .glitches  (glitches[gate])
        );
    end

    // ------------------------------------------------------------------------
    // Page reads
    // ------------------------------------------------------------------------

    // A read at fab edge T is judged at edge T+1, where the map register
    // takes it with the page select and valid that edge T set. A fab reset
    // in between clears page valid, so that read counts as inactive.
    int unsigned fab_edges;
    int unsigned fab_resets;
    int unsigned flips;
    int unsigned reads[MACROS];
    int unsigned used[MACROS];
    int unsigned spare_slot[MACROS];
    int unsigned inactive[MACROS];
    int unsigned missed_reads[MACROS];
    int unsigned idle[MACROS];
    int unsigned moved[MACROS];

    logic [MACROS-1:0] read_earlier;
    logic [MACROS-1:0] pins_earlier;
    logic [7:0]        addr_earlier[MACROS];
    logic              reset_earlier;
    logic              ack_earlier;
    realtime           fab_edge_time;

    initial begin
        fab_edges     = 0;
        fab_resets    = 0;
        flips         = 0;
        read_earlier  = '0;
        pins_earlier  = '0;
        reset_earlier = 1'b0;
        ack_earlier   = 1'b0;
        fab_edge_time = 0.0;
        for (int macro = 0; macro < MACROS; macro++) begin
            reads[macro]        = 0;
            used[macro]         = 0;
            spare_slot[macro]   = 0;
            inactive[macro]     = 0;
            missed_reads[macro] = 0;
            idle[macro]         = 0;
            moved[macro]        = 0;
            addr_earlier[macro] = '0;
        end
    end

    always @(posedge fab_clk) begin
        logic page_used;
        fab_edges++;
        fab_edge_time = $realtime;
        if (!fab_rst_n && !reset_earlier)
            fab_resets++;
        if (flip_ack && !ack_earlier)
            flips++;
        for (int macro = 0; macro < MACROS; macro++) begin
            page_used = page_valid && (page_select == (macro >= 3));
            if (read_earlier[macro] && page_used && addr_earlier[macro] <= 8'(LAST_SLOT))
                used[macro]++;
            else if (read_earlier[macro] && page_used)
                spare_slot[macro]++;
            else if (read_earlier[macro])
                inactive[macro]++;
            else if (page_used && addr_earlier[macro] <= 8'(LAST_SLOT))
                missed_reads[macro]++;
            else
                idle[macro]++;
            if (page_read[macro])
                reads[macro]++;
            addr_earlier[macro] = page_read_addr[macro];
        end
        read_earlier  = page_read;
        reset_earlier = !fab_rst_n;
        ack_earlier   = flip_ack;
    end

    // Read enables that move between fab edges
    // The patch holds an enable that was high at the last edge through a fab
    // reset, so that the reset does not move a macro pin between edges.
    always @(page_read) begin
        for (int macro = 0; macro < MACROS; macro++) begin
            if (page_read[macro] != pins_earlier[macro] && $realtime != fab_edge_time) begin
                moved[macro]++;
                if (moved[macro] <= 4)
                    $display("GATING %s read enable went %b to %b at %0.3f ns, %0.3f ns after the fab edge, %s",
                             macro_name[macro], pins_earlier[macro], page_read[macro], $realtime,
                             $realtime - fab_edge_time, fab_rst_n ? "out of reset" : "in fab reset");
            end
        end
        pins_earlier = page_read;
    end

    // ------------------------------------------------------------------------
    // Table and verdict
    // ------------------------------------------------------------------------

    // A run may name one page that it never selects, with its reason in
    // the run list. That page's read while selected is then left to
    // another run, and the note below says so.
    int    unserved_page = -1;
    string test_name = "";
    int    problems;
    string reason;

    initial begin
        void'($value$plusargs("gating_unserved_page=%d", unserved_page));
        void'($value$plusargs("test=%s", test_name));
    end

    function automatic void problem(string text);
        problems++;
        $display("GATING problem: %s", text);
        if (reason == "")
            reason = text;
    endfunction

    final begin
        problems = 0;
        reason   = "";

        $display("GATING run test=%s", test_name);
        $display("GATING clock gates (core edges judged after the core reset)");
        $display("GATING %-30s %8s %8s %8s %8s %8s %6s %8s %8s", "gate", "edges", "pulses", "needed", "blocked",
                 "unneeded", "missed", "excluded", "glitches");
        // Counts are formatted apart from the name, because the simulator
        // carries a name's left justification on to the numbers after it.
        for (int gate = 0; gate < GATES; gate++) begin
            $display("GATING %-30s %s", gate_name[gate], $sformatf("%8d %8d %8d %8d %8d %6d %8d %8d", edges[gate],
                     pulses[gate], needed[gate], blocked[gate], unneeded[gate], missed[gate], excluded[gate],
                     glitches[gate]));
        end

        $display("GATING page reads (%0d fab edges, %0d flips, %0d fab resets)", fab_edges, flips, fab_resets);
        $display("GATING %-30s %8s %8s %8s %8s %8s %6s %8s %6s", "macro", "reads", "used", "slot>251", "inactive",
                 "bound", "missed", "idle", "moved");
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("GATING %-30s %s", macro_name[macro], $sformatf("%8d %8d %8d %8d %8d %6d %8d %6d", reads[macro],
                     used[macro], spare_slot[macro], inactive[macro], 2 * (flips + fab_resets), missed_reads[macro],
                     idle[macro], moved[macro]));
        end

        // Bench verdict
        if (bench_errors != 0)
            problem($sformatf("the bench failed with %0d errors", bench_errors));

        // Clock gates
        // A gate may pass only edges that its unit needed, must pass every
        // one of them (or the registers would hold stale values), and must
        // show needed and blocked edges, or the run has not tested it.
        for (int gate = 0; gate < GATES; gate++) begin
            if (unneeded[gate] != 0)
                problem($sformatf("%s passed %0d edges that its unit did not need", gate_name[gate], unneeded[gate]));
            if (missed[gate] != 0)
                problem($sformatf("%s held back %0d edges that its unit needed", gate_name[gate], missed[gate]));
            if (glitches[gate] != 0)
                problem($sformatf("%s gave %0d pulses off a core edge", gate_name[gate], glitches[gate]));
            if (edges[gate] == 0 || pulses[gate] == 0 || needed[gate] == 0 || blocked[gate] == 0)
                problem($sformatf("%s unchecked, a count never incremented", gate_name[gate]));
        end

        // Page reads
        // Both pages read in the flip cycle, because the target reaches the
        // fab side only at the flip edge, and the enable held over from that
        // edge reads the page left behind once more. A fab reset likewise
        // ends a wanted read and costs the held one, so each flip or reset
        // allows at most two inactive reads per macro.
        if (flips == 0)
            problem("no flip was seen, so the page read bound is unchecked");
        for (int macro = 0; macro < MACROS; macro++) begin
            if (inactive[macro] > 2 * (flips + fab_resets))
                problem($sformatf("%s read its inactive page %0d times in %0d flips and %0d fab resets",
                                  macro_name[macro], inactive[macro], flips, fab_resets));
            if (moved[macro] != 0)
                problem($sformatf("%s read enable moved %0d times between fab edges", macro_name[macro],
                                  moved[macro]));
            if (missed_reads[macro] != 0)
                problem($sformatf("%s missed %0d reads that the map register used", macro_name[macro],
                                  missed_reads[macro]));
            if (reads[macro] != reads[3 * (macro / 3)])
                problem($sformatf("%s read %0d times, its page's first macro %0d times", macro_name[macro],
                                  reads[macro], reads[3 * (macro / 3)]));
            if (reads[macro] == 0 || idle[macro] == 0)
                problem($sformatf("%s unchecked, a count never incremented", macro_name[macro]));
            else if (used[macro] == 0 && macro / 3 == unserved_page)
                $display("GATING note: %s never served the fabric, its reads while selected are not checked here",
                         macro_name[macro]);
            else if (used[macro] == 0)
                problem($sformatf("%s unchecked, it never served the fabric", macro_name[macro]));
        end

        if (problems == 0)
            $display("GATING PASS");
        else
            $display("GATING FAIL: %s (%0d problems)", reason, problems);
    end

endmodule
