// ----------------------------------------------------------------------------
// cfg_sync.sv    Register and status crossing between ring and core
// ----------------------------------------------------------------------------

module cfg_sync (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic [31:0] ring_flip_timeout,
    output logic [31:0] core_flip_timeout,
    input  logic [31:0] core_status,
    input  logic [31:0] core_requests,
    input  logic [31:0] core_recolors,
    input  logic [31:0] core_timeouts,
    input  logic        fab_parity_error,
    output logic [31:0] ring_status,
    output logic [31:0] ring_requests,
    output logic [31:0] ring_recolors,
    output logic [31:0] ring_timeouts
);

    localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0002_0000;

    logic        timeout_request;
    logic        timeout_request_sync;
    logic        timeout_ack;
    logic        timeout_ack_sync;
    logic [31:0] timeout_launch;

    logic        status_request;
    logic        status_request_sync;
    logic        status_ack;
    logic        status_ack_sync;
    logic [4:0]  status_launch;
    logic [31:0] requests_launch;
    logic [31:0] recolors_launch;
    logic [31:0] timeouts_launch;
    logic [4:0]  status_bits;
    logic [4:0]  status_copy;
    logic        parity_error_sync;

    // ------------------------------------------------------------------------
    // FLIP_TIMEOUT, ring to core
    // ------------------------------------------------------------------------

    // Ring launch
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            timeout_request <= 1'b0;
            timeout_launch  <= TIMEOUT_DEFAULT;
        end else if (!timeout_request && !timeout_ack_sync) begin
            timeout_request <= 1'b1;
            timeout_launch  <= ring_flip_timeout;
        end else if (timeout_request && timeout_ack_sync) begin
            timeout_request <= 1'b0;
        end
    end

    sync_bit u_timeout_request_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (timeout_request),
        .q     (timeout_request_sync)
    );

    // Core capture
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            timeout_ack       <= 1'b0;
            core_flip_timeout <= TIMEOUT_DEFAULT;
        end else begin
            timeout_ack <= timeout_request_sync;
            if (timeout_request_sync && !timeout_ack) begin
                core_flip_timeout <= timeout_launch;
            end
        end
    end

    sync_bit u_timeout_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (timeout_ack),
        .q     (timeout_ack_sync)
    );

    // ------------------------------------------------------------------------
    // Status and counters, core to ring
    // ------------------------------------------------------------------------

    // STATUS bit 4 is the fab side's parity flag. It is added on the ring
    // side, so the core's own bit 4 is dropped here.
    assign status_bits = {core_status[5], core_status[3:0]};

    // Core launch
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            status_request  <= 1'b0;
            status_launch   <= '0;
            requests_launch <= '0;
            recolors_launch <= '0;
            timeouts_launch <= '0;
        end else if (!status_request && !status_ack_sync) begin
            status_request  <= 1'b1;
            status_launch   <= status_bits;
            requests_launch <= core_requests;
            recolors_launch <= core_recolors;
            timeouts_launch <= core_timeouts;
        end else if (status_request && status_ack_sync) begin
            status_request  <= 1'b0;
        end
    end

    sync_bit u_status_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_request),
        .q     (status_request_sync)
    );

    // Ring capture
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_ack    <= 1'b0;
            status_copy   <= '0;
            ring_requests <= '0;
            ring_recolors <= '0;
            ring_timeouts <= '0;
        end else begin
            status_ack <= status_request_sync;
            if (status_request_sync && !status_ack) begin
                status_copy   <= status_launch;
                ring_requests <= requests_launch;
                ring_recolors <= recolors_launch;
                ring_timeouts <= timeouts_launch;
            end
        end
    end

    sync_bit u_status_ack_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // ------------------------------------------------------------------------
    // Parity flag, fab to ring
    // ------------------------------------------------------------------------

    sync_bit u_parity_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (fab_parity_error),
        .q     (parity_error_sync)
    );

    assign ring_status = {26'd0, status_copy[4], parity_error_sync, status_copy[3:0]};

endmodule
