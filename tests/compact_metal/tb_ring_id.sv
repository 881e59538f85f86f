// ----------------------------------------------------------------------------
// tb_ring_id.sv    ID register read over the configuration ring
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_ring_id;

    localparam realtime CORE_HALF   = 3.636;
    localparam realtime FAB_HALF    = 6.43;
    localparam realtime RING_PERIOD = 40.0;

    localparam logic [6:0]  INDEX_ID           = 7'h00;
    localparam logic [6:0]  INDEX_FLIP_TIMEOUT = 7'h01;
    localparam logic [31:0] TIMEOUT_RESET      = 32'h0002_0000;

    localparam int READS = 3;

    logic [31:0] id_expected = 32'h4958_0201;

    // ========================================================================
    // Clocks and block
    // ========================================================================

    logic core_clk = 1'b0;
    logic fab_clk  = 1'b0;
    logic ring_clk = 1'b0;

    always #(CORE_HALF) core_clk = ~core_clk;
    always #(FAB_HALF) fab_clk = ~fab_clk;
    always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

    logic        core_rst_n    = 1'b1;
    logic        fab_rst_n     = 1'b1;
    logic        ring_rst_n    = 1'b1;
    logic [7:0]  ring_in_data  = '0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        req_ready;
    logic        req_done_valid;
    logic [5:0]  req_done_tag;
    logic [2:0]  req_done_status;
    logic [7:0]  req_done_slot;
    logic [7:0]  req_done_alt;
    logic        cmd_valid;
    logic [31:0] cmd_data;
    logic [95:0] fab_map;
    logic        fab_page;
    logic [7:0]  scan_out;

    isaba_xcs dut (
        .core_clk        (core_clk),
        .core_rst_n      (core_rst_n),
        .fab_clk         (fab_clk),
        .fab_rst_n       (fab_rst_n),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .req_valid       (1'b0),
        .req_ready       (req_ready),
        .req_data        (32'd0),
        .req_done_valid  (req_done_valid),
        .req_done_tag    (req_done_tag),
        .req_done_status (req_done_status),
        .req_done_slot   (req_done_slot),
        .req_done_alt    (req_done_alt),
        .cmd_valid       (cmd_valid),
        .cmd_ready       (1'b1),
        .cmd_data        (cmd_data),
        .fab_slot        (8'd0),
        .fab_mfp         (1'b0),
        .fab_map         (fab_map),
        .fab_page        (fab_page),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // ========================================================================
    // Ring
    // ========================================================================

    typedef struct {
        logic [7:0] data;
        logic       frame;
    } symbol_t;

    symbol_t    send_queue[$];
    logic [7:0] frame_symbols[$];
    logic [7:0] received[$][$];

    // Symbols leave 1 ns after a ring edge, as in the block's bench
    always @(posedge ring_clk) begin
        symbol_t symbol;
        if (send_queue.size() > 0) begin
            symbol = send_queue.pop_front();
            ring_in_data  <= #(1ns) symbol.data;
            ring_in_frame <= #(1ns) symbol.frame;
        end else begin
            ring_in_data  <= #(1ns) 8'($urandom_range(255));
            ring_in_frame <= #(1ns) 1'b0;
        end
    end

    // Frames leaving the node, collected whole
    always @(posedge ring_clk) begin
        if (ring_out_frame === 1'b1) begin
            frame_symbols.push_back(ring_out_data);
        end else if (frame_symbols.size() > 0) begin
            received.push_back(frame_symbols);
            frame_symbols.delete();
        end
    end

    task automatic read_register(logic [6:0] index, output logic [31:0] value, output string problem);
        logic [7:0] symbols[$];
        int         waited;

        value   = 'x;
        problem = "";
        received.delete();
        send_queue.push_back('{data: 8'd0, frame: 1'b1});
        send_queue.push_back('{data: {1'b0, index}, frame: 1'b1});
        for (int k = 0; k < 4; k++)
            send_queue.push_back('{data: 8'($urandom_range(255)), frame: 1'b1});
        for (int k = 0; k < 4; k++)
            send_queue.push_back('{data: 8'($urandom_range(255)), frame: 1'b0});
        waited = 0;
        while (received.size() == 0 && waited < 64) begin
            @(posedge ring_clk);
            waited++;
        end
        if (received.size() == 0) begin
            problem = "no frame left the node";
            return;
        end
        symbols = received.pop_front();
        if (symbols.size() != 6) begin
            problem = $sformatf("the frame left with %0d symbols, not 6", symbols.size());
            return;
        end
        if (symbols[0] !== 8'd255)
            problem = $sformatf("hop count %0d on leaving, not 255", symbols[0]);
        else if (symbols[1] !== {1'b0, index})
            problem = $sformatf("symbol 1 left as 0x%02h, not 0x%02h", symbols[1], {1'b0, index});
        value = {symbols[2], symbols[3], symbols[4], symbols[5]};
    endtask

    // ========================================================================
    // Reads
    // ========================================================================

    initial begin
        logic [31:0] value;
        logic [31:0] id_value;
        string       problem;
        int          id_reads;
        int          id_matches;
        int          timeout_reads;
        int          errors;

        void'($value$plusargs("id=%h", id_expected));
        id_value      = 'x;
        id_reads      = 0;
        id_matches    = 0;
        timeout_reads = 0;
        errors        = 0;

        core_rst_n = 1'b0;
        fab_rst_n  = 1'b0;
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        #(1.0);
        core_rst_n = 1'b1;
        fab_rst_n  = 1'b1;
        ring_rst_n = 1'b1;

        // read-only values are fresh after the first status transfer
        repeat (80) @(posedge ring_clk);

        for (int k = 0; k < READS; k++) begin
            read_register(INDEX_ID, value, problem);
            if (problem != "") begin
                errors++;
                $display("ERROR: ID read %0d: %s", k + 1, problem);
            end else begin
                id_reads++;
                id_value = value;
                if (value === id_expected)
                    id_matches++;
                $display("ID read %0d: 0x%08h, expected 0x%08h", k + 1, value, id_expected);
            end
        end

        // The ring path itself, on a register that every revision shares
        read_register(INDEX_FLIP_TIMEOUT, value, problem);
        if (problem != "") begin
            errors++;
            $display("ERROR: FLIP_TIMEOUT read: %s", problem);
        end else if (value !== TIMEOUT_RESET) begin
            errors++;
            $display("ERROR: FLIP_TIMEOUT read 0x%08h, not its reset value 0x%08h", value, TIMEOUT_RESET);
        end else begin
            timeout_reads++;
        end

        $display("ID RESULT reads %0d matches %0d value 0x%08h expected 0x%08h timeout_reads %0d errors %0d", id_reads,
                 id_matches, id_value, id_expected, timeout_reads, errors);
        if (errors == 0 && id_reads == READS && id_matches == READS && timeout_reads == 1)
            $display("ID PASS");
        else
            $display("ID FAIL: %0d of %0d ID reads gave 0x%08h, %0d errors", id_matches, READS, id_expected, errors);
        $finish;
    end

endmodule
