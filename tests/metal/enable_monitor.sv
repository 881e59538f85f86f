// ----------------------------------------------------------------------------
// enable_monitor.sv    Page macro read enables between fab_clk edges
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module enable_monitor (
    input logic       fab_clk,
    input logic       fab_reset_n,
    input logic       fab_reset_pin_n,
    input logic [5:0] macro_enable,
    input logic [5:0] macro_read
);

    localparam int MACROS = 6;
    localparam int SHOWN  = 8;

    string macro_name[MACROS] = '{
        "u_page0_0", "u_page0_1", "u_page0_2", "u_page1_0", "u_page1_1", "u_page1_2"
    };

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
    int unsigned shown         = 0;
    int unsigned enable_moves[MACROS];
    int unsigned read_moves[MACROS];
    string       trigger_phases = "";
    bit          flip_edges[int unsigned];

    realtime edge_time   = -1.0;
    realtime edge_before = -1.0;
    realtime step_time   = -1.0;

    logic [MACROS-1:0] enable_last     = 'x;
    logic [MACROS-1:0] read_last       = 'x;
    logic              both_now        = 1'b0;
    logic              both_step_start = 1'b0;
    logic              both_before     = 1'b0;
    logic              both_after      = 1'b0;
    logic              flip_counted    = 1'b0;
    logic              reset_last      = 1'bx;
    logic              pin_last        = 1'bx;

    initial begin
        void'($value$plusargs("enable_settle_ns=%f", settle_ns));
        for (int macro = 0; macro < MACROS; macro++) begin
            enable_moves[macro] = 0;
            read_moves[macro]   = 0;
        end
    end

    // ------------------------------------------------------------------------
    // Flip cycles
    // ------------------------------------------------------------------------

    // Both pages are read in the cycle after the edge and were not both read
    // at the edge. Page p is read where all three of its macros have B_MEN
    // and B_REN high.
    function automatic logic pages_both(logic [MACROS-1:0] enable, logic [MACROS-1:0] read);
        return (&(enable & read)) === 1'b1;
    endfunction

    function automatic bit in_flip_cycle();
        return fab_edges > 0 && both_after && !both_before;
    endfunction

    function automatic void flip_start();
        if (!flip_counted && in_flip_cycle()) begin
            flip_counted = 1'b1;
            flip_cycles++;
            flip_edges[fab_edges] = 1'b1;
            enable_watch::flip_cycles = flip_cycles;
            enable_watch::flip_edge   = edge_time;
        end
    endfunction

    always @(posedge fab_clk) begin
        // Pins that already moved in this time step were judged against the
        // last edge, so their count cannot be trusted.
        if (step_time == $realtime)
            out_of_order++;
        fab_edges++;
        edge_before  = edge_time;
        edge_time    = $realtime;
        both_before  = step_time == $realtime ? both_step_start : both_now;
        both_after   = both_now;
        flip_counted = 1'b0;
        flip_start();
    end

    // ------------------------------------------------------------------------
    // Pin moves
    // ------------------------------------------------------------------------

    always @(macro_enable or macro_read) begin
        if ($realtime != step_time) begin
            both_step_start = both_now;
            step_time       = $realtime;
        end
        both_now = pages_both(macro_enable, macro_read);

        if (fab_edges == 0) begin
            early_changes++;
        end else if ($realtime - edge_time <= settle_ns) begin
            both_after = both_now;
            flip_start();
        end else begin
            for (int macro = 0; macro < MACROS; macro++) begin
                if (macro_enable[macro] !== enable_last[macro]) begin
                    enable_moves[macro]++;
                    show_move(macro, "B_MEN", enable_last[macro], macro_enable[macro]);
                end
                if (macro_read[macro] !== read_last[macro]) begin
                    read_moves[macro]++;
                    show_move(macro, "B_REN", read_last[macro], macro_read[macro]);
                end
            end
        end

        enable_last = macro_enable;
        read_last   = macro_read;
    end

    function automatic void show_move(int macro, string pin, logic was, logic now);
        string reset;
        string cycle;
        shown++;
        reset = fab_reset_n === 1'b1 ? "out of reset" : "in fab reset";
        cycle = in_flip_cycle() ? ", in a flip cycle" : "";
        if (shown <= SHOWN)
            $display("ENABLE move: %s.u_macro %s went %b to %b at %0.3f ns, %0.3f ns after the fab edge, %s%s",
                     macro_name[macro], pin, was, now, $realtime, $realtime - edge_time, reset, cycle);
    endfunction

    // ------------------------------------------------------------------------
    // Fab resets
    // ------------------------------------------------------------------------

    // The trigger is the block's own fab reset, which clears the page flip
    // registers. A fall of the fab_rst_n pin while that reset is still held
    // after a release clears nothing, so the pin is only counted.
    always @(fab_reset_n) begin
        real phase;
        if (fab_reset_n !== 1'b1 && reset_last === 1'b1) begin
            reset_asserts++;
            if (in_flip_cycle() && $realtime - edge_time > settle_ns) begin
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
        int    unmatched;
        string test_name;

        moves    = 0;
        problems = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "none";

        $display("ENABLE run test=%s, settle %0.3f ns", test_name, settle_ns);
        $display("ENABLE macro     B_MEN moves  B_REN moves");
        for (int macro = 0; macro < MACROS; macro++) begin
            $display("ENABLE %s %s", macro_name[macro],
                     $sformatf("%11d  %11d", enable_moves[macro], read_moves[macro]));
            moves += enable_moves[macro] + read_moves[macro];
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

        // Every flip_now cycle must be a flip cycle at the pins. The pins may
        // show more, where the enables read both pages one cycle ahead of a
        // flip that the request's fall then cancels.
        if (enable_watch::flip_now_cycles < 0) begin
            $display("ENABLE flip_now cross-check not bound");
        end else begin
            unmatched = 0;
            foreach (enable_watch::flip_now_edges[k])
                if (!flip_edges.exists(enable_watch::flip_now_edges[k]))
                    unmatched++;
            $display("ENABLE flip_now cross-check: %0d flip_now cycles, %0d of them not flip cycles at the pins, %s",
                     enable_watch::flip_now_cycles, unmatched,
                     $sformatf("%0d flip cycles at the pins without flip_now, %0d fab resets in flip_now cycles",
                               int'(flip_cycles) - (enable_watch::flip_now_cycles - unmatched),
                               enable_watch::flip_now_triggers));
            if (unmatched > 0 || enable_watch::flip_now_triggers > int'(triggers)) begin
                problems++;
                $display("ENABLE problem: flip_now cycles or resets in them that the pins do not show");
            end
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
