// ----------------------------------------------------------------------------
// gate_tally.sv    Pulse and need counts of one clock gate
// ----------------------------------------------------------------------------

module gate_tally #(
    parameter int LAG = 0
) (
    input  logic        clk,
    input  logic        gated_clk,
    input  logic        active,
    input  logic        need,
    output int unsigned edges,
    output int unsigned pulses,
    output int unsigned needed,
    output int unsigned blocked,
    output int unsigned unneeded,
    output int unsigned missed,
    output int unsigned excluded,
    output int unsigned glitches
);

    // LAG tells at which core edge need shows whether edge T needed its
    // registers loaded: 1 for the edge after (a strobe that the load feeds),
    // 0 for edge T itself and -1 for the edge before (a read to capture).
    int unsigned pulses_seen;
    logic        need_earlier;
    logic        need_at_edge;
    logic        active_at_edge;
    logic        passed;
    logic        passed_earlier;
    logic        active_earlier;

    initial begin
        edges          = 0;
        pulses         = 0;
        needed         = 0;
        blocked        = 0;
        unneeded       = 0;
        missed         = 0;
        excluded       = 0;
        glitches       = 0;
        pulses_seen    = 0;
        need_earlier   = 1'b0;
        passed_earlier = 1'b0;
        active_earlier = 1'b0;
    end

    // Gated pulses
    // A pulse must start with a core edge, because the gate's latch is
    // closed while the clock is high.
    always @(posedge gated_clk) begin
        pulses++;
        if (!clk)
            glitches++;
    end

    // Evidence before the edge
    always @(posedge clk) begin
        edges++;
        active_at_edge = active;
        if (LAG < 0) begin
            need_at_edge = need_earlier;
            need_earlier = need;
        end else begin
            need_at_edge = need;
        end
    end

    // Judgement at mid-cycle, once the edge's pulse is known
    function automatic void judge(logic pass, logic wanted, logic counted);
        if (!counted)
            excluded++;
        else if (pass && wanted)
            needed++;
        else if (pass)
            unneeded++;
        else if (wanted)
            missed++;
        else
            blocked++;
    endfunction

    always @(negedge clk) begin
        if (pulses - pulses_seen > 1)
            glitches++;
        passed      = pulses != pulses_seen;
        pulses_seen = pulses;
        if (LAG > 0) begin
            judge(passed_earlier, need_at_edge, active_earlier && active_at_edge);
            passed_earlier = passed;
            active_earlier = active_at_edge;
        end else begin
            judge(passed, need_at_edge, active_at_edge);
        end
    end

endmodule
