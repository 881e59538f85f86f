// ----------------------------------------------------------------------------
// tb_port_replay.sv    Recorded input trace replayed into isaba_xcs
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The top carries the testbench's name, so that a random start, which the
// simulator draws by instance path, gives the block the start state of the
// recorded run.
module tb_isaba_xcs;

    logic        core_clk;
    logic        fab_clk;
    logic        ring_clk;
    logic        core_rst_n;
    logic        fab_rst_n;
    logic        ring_rst_n;
    logic        req_valid;
    logic        req_ready;
    logic [31:0] req_data;
    logic        req_done_valid;
    logic [5:0]  req_done_tag;
    logic [2:0]  req_done_status;
    logic [7:0]  req_done_slot;
    logic [7:0]  req_done_alt;
    logic        cmd_valid;
    logic        cmd_ready;
    logic [31:0] cmd_data;
    logic [7:0]  fab_slot;
    logic        fab_mfp;
    logic [95:0] fab_map;
    logic        fab_page;
    logic [7:0]  ring_in_data;
    logic        ring_in_frame;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    isaba_xcs dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .req_valid       (req_valid),
        .req_ready       (req_ready),
        .req_data        (req_data),
        .req_done_valid  (req_done_valid),
        .req_done_tag    (req_done_tag),
        .req_done_status (req_done_status),
        .req_done_slot   (req_done_slot),
        .req_done_alt    (req_done_alt),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (cmd_ready),
        .cmd_data        (cmd_data),
        .fab_slot        (fab_slot),
        .fab_mfp         (fab_mfp),
        .fab_map         (fab_map),
        .fab_page        (fab_page),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Replay
    // ========================================================================

    // Clocks change at once and every other input as a nonblocking update,
    // as the recorded testbench drove them, so that a register clocked in
    // the same time step still takes the old value.
    initial begin
        string       file_name;
        string       name;
        int          file;
        int          count;
        longint      moment;
        longint      now;
        longint      changes;
        logic [31:0] value;

        file = 0;
        changes = 0;
        if ($value$plusargs("input_replay=%s", file_name))
            file = $fopen(file_name, "r");
        if (file == 0)
            $fatal(1, "REPLAY FAIL: no input trace from +input_replay=FILE");

        forever begin
            count = $fscanf(file, "%d %s", moment, name);
            if (count != 2)
                $fatal(1, "REPLAY FAIL: unparsed line after %0d changes", changes);
            now = longint'($realtime * 1000.0);
            if (moment < now)
                $fatal(1, "REPLAY FAIL: change at %0d ps after %0d ps", moment, now);
            if (moment > now)
                #(real'(moment - now) / 1000.0);
            if (name == "END")
                break;
            count = $fscanf(file, " %h", value);
            if (count != 1)
                $fatal(1, "REPLAY FAIL: no value for %s at %0d ps", name, moment);
            changes++;
            case (name)
                "core_clk":      core_clk = value[0];
                "fab_clk":       fab_clk = value[0];
                "ring_clk":      ring_clk = value[0];
                "core_rst_n":    core_rst_n <= value[0];
                "fab_rst_n":     fab_rst_n <= value[0];
                "ring_rst_n":    ring_rst_n <= value[0];
                "req_valid":     req_valid <= value[0];
                "req_data":      req_data <= value;
                "cmd_ready":     cmd_ready <= value[0];
                "fab_slot":      fab_slot <= value[7:0];
                "fab_mfp":       fab_mfp <= value[0];
                "ring_in_data":  ring_in_data <= value[7:0];
                "ring_in_frame": ring_in_frame <= value[0];
                "scan_en":       scan_en <= value[0];
                "scan_mode":     scan_mode <= value[0];
                "scan_in":       scan_in <= value[7:0];
                default:         $fatal(1, "REPLAY FAIL: unknown input %s", name);
            endcase
        end

        $display("REPLAY DONE %0d changes, end at %0d ps", changes, longint'($realtime * 1000.0));
        $finish;
    end

endmodule
