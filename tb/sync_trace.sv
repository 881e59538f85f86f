// ----------------------------------------------------------------------------
// sync_trace.sv    Trace of the page flip handshake for model runs
// ----------------------------------------------------------------------------

// Each trace waits 1 ps after a change, so that the changes of one time step
// print as one line.

module flip_trace (
    input logic core_clk,
    input logic fab_clk,
    input logic request_launch,
    input logic target_launch,
    input logic request_sync,
    input logic ack,
    input logic page_select,
    input logic page_valid,
    input logic flip_ack,
    input logic flip_echo,
    input logic fab_select,
    input logic fab_valid
);

    longint unsigned trace_from = 0;
    longint unsigned trace_to = 0;
    longint core_cycle = 0;
    longint fab_cycle = 0;

    initial begin
        void'($value$plusargs("sync_trace_from=%d", trace_from));
        void'($value$plusargs("sync_trace_to=%d", trace_to));
    end

    always @(posedge core_clk)
        core_cycle++;

    always @(posedge fab_clk)
        fab_cycle++;

    always @(request_launch, target_launch, request_sync, ack, page_select, page_valid, flip_ack, flip_echo,
             fab_select, fab_valid) begin
        #0.001;
        if ($realtime >= trace_from && $realtime <= trace_to)
            $display("TRACE %0.3f ns core %0d fab %0d flip: request %b target %b, fabric side %s",
                     $realtime - 0.001, core_cycle, fab_cycle, request_launch, target_launch,
                     $sformatf("request %b ack %b select %b valid %b, core side ack %b echo %b select %b valid %b",
                               request_sync, ack, page_select, page_valid, flip_ack, flip_echo, fab_select,
                               fab_valid));
    end

endmodule

module sched_trace (
    input logic       clk,
    input logic [3:0] state,
    input logic       standby,
    input logic       flip_request,
    input logic       flip_target
);

    longint unsigned trace_from = 0;
    longint unsigned trace_to = 0;
    longint core_cycle = 0;

    initial begin
        void'($value$plusargs("sync_trace_from=%d", trace_from));
        void'($value$plusargs("sync_trace_to=%d", trace_to));
    end

    always @(posedge clk)
        core_cycle++;

    always @(state, standby, flip_request, flip_target) begin
        #0.001;
        if ($realtime >= trace_from && $realtime <= trace_to)
            $display("TRACE %0.3f ns core %0d control: state %0d standby %b flip_request %b flip_target %b",
                     $realtime - 0.001, core_cycle, state, standby, flip_request, flip_target);
    end

endmodule

bind page_flip flip_trace u_flip_trace (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .request_launch (request_launch),
    .target_launch  (target_launch),
    .request_sync   (request_sync),
    .ack            (ack),
    .page_select    (page_select),
    .page_valid     (page_valid),
    .flip_ack       (flip_ack),
    .flip_echo      (flip_echo),
    .fab_select     (fab_select),
    .fab_valid      (fab_valid)
);

bind sched_ctrl sched_trace u_sched_trace (
    .clk          (clk),
    .state        (state),
    .standby      (standby),
    .flip_request (flip_request),
    .flip_target  (flip_target)
);
