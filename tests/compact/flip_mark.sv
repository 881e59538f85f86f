// ----------------------------------------------------------------------------
// flip_mark.sv    Flip cycles from page_flip's own flip term
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module flip_mark (
    input logic fab_clk,
    input logic flip
);

    int unsigned cycles    = 0;
    realtime     edge_time = -1.0;

    // The directed flip-cycle reset bench takes the flip cycle from
    // enable_watch. Here it is the cycle in which the RTL's flip term, high
    // from E1 to E2, rose with a fab_clk edge, so that both RTLs place their
    // resets at the same time.
    always @(posedge fab_clk) begin
        edge_time = $realtime;
    end

    always @(flip) begin
        if (flip === 1'b1 && $realtime == edge_time) begin
            cycles++;
            enable_watch::flip_cycles = cycles;
            enable_watch::flip_edge   = edge_time;
        end
    end

endmodule
