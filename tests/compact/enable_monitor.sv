// ----------------------------------------------------------------------------
// enable_monitor.sv    Two-page macro read pins between fab_clk edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module enable_monitor (
    input logic       fab_clk,
    input logic       fab_reset_n,
    input logic       fab_reset_pin_n,
    input logic       flip_due,
    input logic [2:0] macro_enable,
    input logic [2:0] macro_read,
    input logic [2:0] macro_page
);

    localparam int MACROS = 3;
    localparam int SHOWN  = 8;

    string macro_name[MACROS] = '{"u_page_0", "u_page_1", "u_page_2"};

    // A pin change up to settle_ns after a fab_clk rise belongs to that
    // edge. The default of 0 keeps this to the edge's own time step, which
    // suits the RTL and a netlist simulated without delays.
    real settle_ns = 0.0;

    int unsigned fab_edges     = 0;
    int unsigned reset_asserts = 0;
    int unsigned pin_asserts   = 0;
    int unsigned flip_cycles   = 0;
    int unsigned triggers      = 0;
    int unsigned early_changes = 0;
    int unsigned out_of_order  = 0;
    int unsigned unread_flips  = 0;
    int unsigned split_pages   = 0;
    int unsigned due_rises     = 0;
    int unsigned shown         = 0;
    int unsigned enable_moves[MACROS];
    int unsigned read_moves[MACROS];
    int unsigned page_moves[MACROS];
    string       trigger_phases = "";

    realtime edge_time   = -1.0;
    realtime edge_before = -1.0;
    realtime step_time   = -1.0;

    logic [MACROS-1:0] enable_last  = 'x;
    logic [MACROS-1:0] read_last    = 'x;
    logic [MACROS-1:0] page_last    = 'x;
    logic              flip_cycle   = 1'b0;
    logic              reset_last   = 1'bx;
    logic              pin_last     = 1'bx;

    initial begin
        void'($value$plusargs("enable_settle_ns=%f", settle_ns));
        for (int macro = 0; macro < MACROS; macro++) begin
            enable_moves[macro] = 0;
            read_moves[macro]   = 0;
            page_moves[macro]   = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Flip cycles
    // ------------------------------------------------------------------------

    // A flip cycle runs from the edge E1 that sets flip_due to the flip edge
    // E2. The pins cannot show it, since the read page and the enable may
    // already hold the values that E1 loads, so it is taken from flip_due
    // and latched: a fab reset clears flip_due at once and must still count
    // as falling in the flip cycle.
    function automatic void flip_start();
        if (!flip_cycle) begin
            flip_cycle = 1'b1;
            flip_cycles++;
            enable_watch::flip_cycles = flip_cycles;
            enable_watch::flip_edge   = edge_time;
        end
    endfunction

    always @(posedge fab_clk) begin
        // Pins that already moved in this time step were judged against the
        // last edge, so their count cannot be trusted.
        if (step_time == $realtime)
            out_of_order++;

        // Pins through the flip cycle now ending: all three macros read, on
        // one page bit
        if (flip_cycle && (&(macro_enable & macro_read)) !== 1'b1)
            unread_flips++;
        if (fab_edges > 0 && !$isunknown(macro_page) && macro_page != {MACROS{macro_page[0]}})
            split_pages++;

        fab_edges++;
        edge_before = edge_time;
        edge_time   = $realtime;
        flip_cycle  = 1'b0;
    end

    always @(flip_due) begin
        if (flip_due === 1'b1 && fab_edges > 0) begin
            if ($realtime - edge_time <= settle_ns)
                flip_start();
            else
                due_rises++;
        end
    end

    // flip_due held high over an edge shows no change, so it is sampled
    // once more just after the settle time.
    always @(posedge fab_clk) begin
        #(settle_ns + 0.001);
        if (flip_due === 1'b1)
            flip_start();
    end

    // ------------------------------------------------------------------------
    // Pin moves
    // ------------------------------------------------------------------------

    always @(macro_enable or macro_read or macro_page) begin
        step_time = $realtime;

        if (fab_edges == 0) begin
            early_changes++;
        end else if ($realtime - edge_time > settle_ns) begin
            for (int macro = 0; macro < MACROS; macro++) begin
                if (macro_enable[macro] !== enable_last[macro]) begin
                    enable_moves[macro]++;
                    show_move(macro, "B_MEN", enable_last[macro], macro_enable[macro]);
                end
                if (macro_read[macro] !== read_last[macro]) begin
                    read_moves[macro]++;
                    show_move(macro, "B_REN", read_last[macro], macro_read[macro]);
                end
                if (macro_page[macro] !== page_last[macro]) begin
                    page_moves[macro]++;
                    show_move(macro, "B_ADDR[8]", page_last[macro], macro_page[macro]);
                end
            end
        end

        enable_last = macro_enable;
        read_last   = macro_read;
        page_last   = macro_page;
    end

    function automatic void show_move(int macro, string pin, logic was, logic now);
        string reset;
        string cycle;
        shown++;
        reset = fab_reset_n === 1'b1 ? "out of reset" : "in fab reset";
        cycle = flip_cycle ? ", in a flip cycle" : "";
        if (shown <= SHOWN)
            $display("ENABLE move: %s.u_macro %s went %b to %b at %0.3f ns, %0.3f ns after the fab edge, %s%s",
                     macro_name[macro], pin, was, now, $realtime, $realtime - edge_time, reset, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Fab resets
    // ------------------------------------------------------------------------

    // The trigger is the block's own fab reset, which clears flip_due and
    // the page select. A fall of the fab_rst_n pin while that reset is still
    // held after a release clears nothing, so the pin is only counted.
    always @(fab_reset_n) begin
        real phase;
        if (fab_reset_n !== 1'b1 && reset_last === 1'b1) begin
            reset_asserts++;
            if (flip_cycle && $realtime - edge_time > settle_ns) begin
                triggers++;
                phase = 100.0 * ($realtime - edge_time) / (edge_time - edge_before);
                if (triggers <= 24)
                    trigger_phases = {trigger_phases, $sformatf(" %0.1f", phase)};
            end
        end
        reset_last = fab_reset_n;
    end

    always @(fab_reset_pin_n) begin
        if (fab_reset_pin_n !== 1'b1 && pin_last === 1'b1)
            pin_asserts++;
        pin_last = fab_reset_pin_n;
    end

    // ------------------------------------------------------------------------
    // Counts
    // ------------------------------------------------------------------------

    final begin
        int    moves;
        int    problems;
        string test_name;

        moves    = 0;
        problems = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";

        $display("ENABLE run test=%s, settle %0.3f ns", test_name, settle_ns);
        $display("ENABLE macro     B_MEN moves  B_REN moves  B_ADDR[8] moves");
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("ENABLE %-8s %s", macro_name[macro],
                     $sformatf("%11d  %11d  %15d", enable_moves[macro], read_moves[macro], page_moves[macro]));
            moves += enable_moves[macro] + read_moves[macro] + page_moves[macro];
        end
        $display("ENABLE %0d fab edges, %0d flip cycles, %0d fab resets in the block, %0d at the fab_rst_n pin",
                 fab_edges, flip_cycles, reset_asserts, pin_asserts);
        $display("ENABLE %0d pin changes before the first fab edge, not judged", early_changes);
        if (triggers == 0)
            trigger_phases = " none";
        else if (triggers > 24)
            trigger_phases = {trigger_phases, " and more"};
        $display("ENABLE %0d fab resets in a flip cycle, at these percent of the fab period:%s", triggers,
                 trigger_phases);

        // Each flip cycle must read all three macros up to the flip edge,
        // on the same page bit, or flip_due and the pins disagree.
        if (unread_flips > 0) begin
            problems++;
            $display("ENABLE problem: %0d flip cycles ended without a read of all three macros", unread_flips);
        end
        if (split_pages > 0) begin
            problems++;
            $display("ENABLE problem: the three macros' B_ADDR[8] differed at %0d fab edges", split_pages);
        end
        if (due_rises > 0) begin
            problems++;
            $display("ENABLE problem: flip_due rose %0d times between fab edges", due_rises);
        end
        if (out_of_order > 0) begin
            problems++;
            $display("ENABLE problem: pins changed ahead of %0d fab_clk edges in one time step", out_of_order);
        end
        if (fab_edges == 0) begin
            problems++;
            $display("ENABLE problem: no fab_clk edge was seen");
        end

        $display("ENABLE RESULT moves %0d triggers %0d flip_cycles %0d problems %0d", moves, triggers, flip_cycles,
                 problems);
    end

endmodule
