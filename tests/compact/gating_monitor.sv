// ----------------------------------------------------------------------------
// gating_monitor.sv    Clock gate and page read counts, compact derivative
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

    // two-page macros u_page_0 to u_page_2, write port
    input  logic [2:0]       page_write_clk,
    input  logic [2:0]       page_write_strobe,

    // controller: request, watchdog, done, counter
    input  logic [3:0]       control_clk,
    input  logic [3:0]       control_state,
    input  logic             done_valid,

    // two-page macros, read port
    input  logic [2:0]       page_read,
    input  logic [2:0][8:0]  page_read_addr,
    input  logic             page_valid,
    input  logic             page_select,
    input  logic             flip_ack,

    input  int               bench_errors
);

    localparam int GATES     = 19;
    localparam int MACROS    = 3;
    localparam int PAGES     = 2;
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
        "u_page_0.u_write_gate", "u_page_1.u_write_gate", "u_page_2.u_write_gate",
        "u_sched_ctrl.u_request_gate", "u_sched_ctrl.u_watchdog_gate", "u_sched_ctrl.u_done_gate",
        "u_sched_ctrl.u_counter_gate"
    };

    string macro_name[MACROS] = '{"u_page_0", "u_page_1", "u_page_2"};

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
    assign need[14:12] = page_write_strobe;
    assign need[15]    = control_state == STATE_DECODE;
    assign need[16]    = control_state == STATE_COMMIT_FLIP;
    assign need[17]    = done_valid;
    assign need[18]    = done_valid;

    localparam int LAG[GATES] = '{
        1, 1, 1, 1, 1, 1, 1, 1, -1, -1, -1, -1, 1, 1, 1, 1, 1, 1, 0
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
    // takes it with the page select and valid that edge T set. Address bit
    // 8 names the page read. A fab reset in between clears page valid, so
    // that read counts as inactive.
    int unsigned fab_edges;
    int unsigned fab_resets;
    int unsigned flips;
    int unsigned reads[MACROS];
    int unsigned idle[MACROS];
    int unsigned moved[MACROS];
    int unsigned used[MACROS][PAGES];
    int unsigned spare_slot[MACROS][PAGES];
    int unsigned wrong_page[MACROS][PAGES];
    int unsigned inactive[MACROS][PAGES];
    int unsigned missed_reads[MACROS][PAGES];

    logic [MACROS-1:0] read_earlier;
    logic [MACROS-1:0] pins_earlier;
    logic [MACROS-1:0] page_pins_earlier;
    logic [8:0]        addr_earlier[MACROS];
    logic              reset_last;
    logic              ack_earlier;
    realtime           fab_edge_time;

    initial begin
        fab_edges         = 0;
        fab_resets        = 0;
        flips             = 0;
        read_earlier      = '0;
        pins_earlier      = '0;
        page_pins_earlier = '0;
        reset_last        = 1'b0;
        ack_earlier       = 1'b0;
        fab_edge_time     = 0.0;
        for (int macro = 0; macro < MACROS; macro++) begin
            reads[macro]        = 0;
            idle[macro]         = 0;
            moved[macro]        = 0;
            addr_earlier[macro] = '0;
            for (int page = 0; page < PAGES; page++) begin
                used[macro][page]         = 0;
                spare_slot[macro][page]   = 0;
                wrong_page[macro][page]   = 0;
                inactive[macro][page]     = 0;
                missed_reads[macro][page] = 0;
            end
        end
    end

    // Every assertion of the block's fab reset counts, including one that
    // starts and ends between two fab edges.
    always @(fab_rst_n) begin
        if (fab_rst_n === 1'b0 && reset_last === 1'b1)
            fab_resets++;
        reset_last = fab_rst_n;
    end

    always @(posedge fab_clk) begin
        int   page;
        logic valid_slot;
        fab_edges++;
        fab_edge_time = $realtime;
        if (flip_ack && !ack_earlier)
            flips++;
        for (int macro = 0; macro < MACROS; macro++) begin
            page       = int'(addr_earlier[macro][8] === 1'b1);
            valid_slot = addr_earlier[macro][7:0] <= 8'(LAST_SLOT);
            if (read_earlier[macro] && page_valid && addr_earlier[macro][8] === page_select && valid_slot)
                used[macro][page]++;
            else if (read_earlier[macro] && page_valid && addr_earlier[macro][8] === page_select)
                spare_slot[macro][page]++;
            else if (read_earlier[macro] && page_valid)
                wrong_page[macro][page]++;
            else if (read_earlier[macro])
                inactive[macro][page]++;
            else if (page_valid && valid_slot)
                missed_reads[macro][int'(page_select === 1'b1)]++;
            else
                idle[macro]++;
            if (page_read[macro])
                reads[macro]++;
            addr_earlier[macro] = page_read_addr[macro];
        end
        read_earlier = page_read;
        ack_earlier  = flip_ack;
    end

    // Read pins that move between fab edges
    // The enables and the page bit come from registers without reset, so no
    // fab reset moves them between edges.
    always @(page_read or page_read_addr) begin
        for (int macro = 0; macro < MACROS; macro++) begin
            if ($realtime != fab_edge_time && (page_read[macro] !== pins_earlier[macro]
                    || page_read_addr[macro][8] !== page_pins_earlier[macro])) begin
                moved[macro]++;
                if (moved[macro] <= 4)
                    $display("GATING %s read enable %b to %b, page %b to %b at %0.3f ns, %0.3f ns after the fab edge, %s",
                             macro_name[macro], pins_earlier[macro], page_read[macro], page_pins_earlier[macro],
                             page_read_addr[macro][8], $realtime, $realtime - fab_edge_time,
                             fab_rst_n ? "out of reset" : "in fab reset");
            end
            page_pins_earlier[macro] = page_read_addr[macro][8];
        end
        pins_earlier = page_read;
    end

    // ------------------------------------------------------------------------
    // Table and verdict
    // ------------------------------------------------------------------------

    // A run may name one page that it never selects, with its reason in
    // the run list. That page's reads while selected are then left to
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
        int    inactive_total;
        string row;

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
        $display("GATING %-30s %8s %8s %8s %8s %8s %6s", "macro and page read", "used", "slot>251", "unselect",
                 "inactive", "bound", "missed");
        for (int macro = 0; macro < MACROS; macro++) begin
            for (int page = 0; page < PAGES; page++) begin
                row = $sformatf("%s page %0d", macro_name[macro], page);
                $display("GATING %-30s %s", row, $sformatf("%8d %8d %8d %8d %8d %6d", used[macro][page],
                         spare_slot[macro][page], wrong_page[macro][page], inactive[macro][page], fab_resets,
                         missed_reads[macro][page]));
            end
        end
        $display("GATING %-30s %8s %8s %6s", "macro", "reads", "idle", "moved");
        for (int macro = 0; macro < MACROS; macro++)
            $display("GATING %-30s %s", macro_name[macro], $sformatf("%8d %8d %6d", reads[macro], idle[macro],
                     moved[macro]));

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
        // The read page register takes the target one edge ahead of the
        // flip, so a flip costs no read of the other page. Only a fab reset
        // ends a read that the enable register still holds, once per reset.
        if (flips == 0)
            problem("no flip was seen, so the page read checks are unchecked");
        for (int macro = 0; macro < MACROS; macro++) begin
            inactive_total = inactive[macro][0] + inactive[macro][1];
            if (inactive_total > fab_resets)
                problem($sformatf("%s read %0d times with no page valid in %0d fab resets", macro_name[macro],
                                  inactive_total, fab_resets));
            for (int page = 0; page < PAGES; page++) begin
                if (wrong_page[macro][page] != 0)
                    problem($sformatf("%s read page %0d %0d times while the other page was selected",
                                      macro_name[macro], page, wrong_page[macro][page]));
                if (missed_reads[macro][page] != 0)
                    problem($sformatf("%s missed %0d reads of page %0d that the map register used",
                                      macro_name[macro], missed_reads[macro][page], page));
                if (used[macro][page] == 0 && page == unserved_page)
                    $display("GATING note: %s page %0d never served the fabric, its reads are not checked here",
                             macro_name[macro], page);
                else if (used[macro][page] == 0)
                    problem($sformatf("%s page %0d unchecked, it never served the fabric", macro_name[macro], page));
            end
            if (moved[macro] != 0)
                problem($sformatf("%s read enable or page bit moved %0d times between fab edges", macro_name[macro],
                                  moved[macro]));
            if (reads[macro] != reads[0])
                problem($sformatf("%s read %0d times, u_page_0 %0d times", macro_name[macro], reads[macro],
                                  reads[0]));
            if (reads[macro] == 0 || idle[macro] == 0)
                problem($sformatf("%s unchecked, a count never incremented", macro_name[macro]));
        end

        if (problems == 0)
            $display("GATING PASS");
        else
            $display("GATING FAIL: %s (%0d problems)", reason, problems);
    end

endmodule
