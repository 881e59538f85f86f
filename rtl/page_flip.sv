// ----------------------------------------------------------------------------
// page_flip.sv    Page flip handshake and fab-side page select
// ----------------------------------------------------------------------------

module page_flip (
    input  logic core_clk,
    input  logic core_rst_n,
    input  logic flip_request,
    input  logic flip_target,
    output logic flip_ack,
    output logic flip_echo,
    output logic fab_select,
    output logic fab_valid,
    input  logic fab_clk,
    input  logic fab_rst_n,
    input  logic multiframe,
    output logic page_select,
    output logic page_valid
);

    logic request_launch;
    logic target_launch;
    logic handshake_idle;
    logic request_sync;
    logic ack;

    // ------------------------------------------------------------------------
    // Core side
    // ------------------------------------------------------------------------

    assign handshake_idle = ~flip_echo & ~flip_ack;

    // Request launch
    // A new request leaves only once the previous handshake has returned to
    // idle, so the target below is never reloaded while the fab side can
    // still sample it.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_launch <= 1'b0;
        end else begin
            request_launch <= flip_request & (request_launch | handshake_idle);
        end
    end

    // Target launch
    // Deliberately without reset. A core reset withdraws the request
    // asynchronously while the fab side may still flip for up to two fab
    // cycles, and it must then load the target that was asked for.
    always_ff @(posedge core_clk) begin
        if (flip_request && !request_launch && handshake_idle) begin
            target_launch <= flip_target;
        end
    end

    // ------------------------------------------------------------------------
    // Fab side
    // ------------------------------------------------------------------------

    sync_bit u_request_sync (
        .clk   (fab_clk),
        .rst_n (fab_rst_n),
        .d     (request_launch),
        .q     (request_sync)
    );

    // Flip at the multiframe slot
    always_ff @(posedge fab_clk or negedge fab_rst_n) begin
        if (!fab_rst_n) begin
            page_select <= 1'b0;
            page_valid  <= 1'b0;
            ack         <= 1'b0;
        end else if (multiframe && request_sync && !ack) begin
            page_select <= target_launch;
            page_valid  <= 1'b1;
            ack         <= 1'b1;
        end else if (!request_sync) begin
            ack         <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Back to the core
    // ------------------------------------------------------------------------

    sync_bit u_ack_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (ack),
        .q     (flip_ack)
    );

    sync_bit u_echo_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (request_sync),
        .q     (flip_echo)
    );

    sync_bit u_select_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (page_select),
        .q     (fab_select)
    );

    sync_bit u_valid_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (page_valid),
        .q     (fab_valid)
    );

endmodule
