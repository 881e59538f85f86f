// ----------------------------------------------------------------------------
// enable_flip_tally.sv    Flip cycles and resets counted from flip_now
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module enable_flip_tally (
    input logic fab_clk,
    input logic fab_reset_n,
    input logic flip_now
);

    int unsigned edges      = 0;
    int unsigned cycles     = 0;
    int unsigned triggers   = 0;
    realtime     edge_time  = -1.0;
    logic        flip_cycle = 1'b0;
    logic        reset_last = 1'bx;

    initial begin
        enable_watch::flip_now_cycles   = 0;
        enable_watch::flip_now_triggers = 0;
    end

    // A flip_now cycle starts where flip_now rises with a fab_clk edge
    always @(posedge fab_clk) begin
        edges++;
        edge_time  = $realtime;
        flip_cycle = 1'b0;
    end

    always @(flip_now) begin
        if (flip_now === 1'b1 && $realtime == edge_time && !flip_cycle) begin
            flip_cycle = 1'b1;
            cycles++;
            enable_watch::flip_now_cycles = cycles;
            enable_watch::flip_now_edges.push_back(edges);
        end
    end

    always @(fab_reset_n) begin
        if (fab_reset_n !== 1'b1 && reset_last === 1'b1 && flip_cycle && $realtime > edge_time) begin
            triggers++;
            enable_watch::flip_now_triggers = triggers;
        end
        reset_last = fab_reset_n;
    end

endmodule
