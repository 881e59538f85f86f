// ----------------------------------------------------------------------------
// tb_reset_x.sv    Four-state check of control outputs after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_reset_x;

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic fab_rst_n = 1'b1;
    logic ring_rst_n = 1'b1;

    always #(3.63635ns) core_clk = ~core_clk;
    always #(6.43ns) fab_clk = ~fab_clk;
    always #(20ns) ring_clk = ~ring_clk;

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
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic [7:0]  scan_out;
    logic [7:0]  fab_slot = 8'd0;
    logic        fab_mfp = 1'b0;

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
        .fab_slot        (fab_slot),
        .fab_mfp         (fab_mfp),
        .fab_map         (fab_map),
        .fab_page        (fab_page),
        .ring_in_data    (8'd0),
        .ring_in_frame   (1'b0),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (8'h00),
        .scan_out        (scan_out)
    );

    // fabric slot counter
    always @(posedge fab_clk) begin
        fab_slot <= #(1ns) fab_slot + 8'd1;
        fab_mfp <= #(1ns) fab_slot == 8'd255;
    end

    // valid bits of the map word
    logic [15:0] map_valid;

    always_comb begin
        for (int o = 0; o < 16; o++)
            map_valid[o] = fab_map[6*o + 4];
    end

    int unknown = 0;
    int samples_core = 0;
    int samples_fab = 0;
    int samples_ring = 0;
    bit core_acted = 1'b0;
    bit fab_acted = 1'b0;
    bit ring_acted = 1'b0;

    function automatic void report(string name, logic [15:0] value);
        unknown++;
        if (unknown <= 12)
            $display("ERROR %0t: %s is %b after its reset acted", $time, name, value);
    endfunction

    // checks, from the first edge on which each reset has acted
    always @(posedge core_clk) begin
        if (core_acted) begin
            samples_core++;
            if ($isunknown(req_ready))
                report("req_ready", 16'(req_ready));
            if ($isunknown(req_done_valid))
                report("req_done_valid", 16'(req_done_valid));
            if ($isunknown(cmd_valid))
                report("cmd_valid", 16'(cmd_valid));
        end
    end

    always @(posedge fab_clk) begin
        if (fab_acted) begin
            samples_fab++;
            if ($isunknown(fab_page))
                report("fab_page", 16'(fab_page));
            if ($isunknown(map_valid))
                report("fab_map valid bits", map_valid);
        end
    end

    always @(posedge ring_clk) begin
        if (ring_acted) begin
            samples_ring++;
            if ($isunknown(ring_out_frame))
                report("ring_out_frame", 16'(ring_out_frame));
        end
    end

    task automatic pulse_core(int cycles);
        @(posedge core_clk);
        core_rst_n <= #(1ns) 1'b0;
        #(2ns);
        core_acted = 1'b1;
        repeat (cycles) @(posedge core_clk);
        core_rst_n <= #(1ns) 1'b1;
    endtask

    task automatic pulse_fab(int cycles);
        @(posedge fab_clk);
        fab_rst_n <= #(1ns) 1'b0;
        #(2ns);
        fab_acted = 1'b1;
        repeat (cycles) @(posedge fab_clk);
        fab_rst_n <= #(1ns) 1'b1;
    endtask

    task automatic pulse_ring(int cycles);
        @(posedge ring_clk);
        ring_rst_n <= #(1ns) 1'b0;
        #(2ns);
        ring_acted = 1'b1;
        repeat (cycles) @(posedge ring_clk);
        ring_rst_n <= #(1ns) 1'b1;
    endtask

    initial begin
        // every domain starts unknown; each reset is pulsed at its minimum length
        fork
            pulse_core(4);
            pulse_fab(4);
            pulse_ring(4);
        join
        repeat (400) @(posedge core_clk);

        // each reset alone again, with the other domains running
        pulse_fab(4);
        repeat (50) @(posedge core_clk);
        pulse_ring(4);
        repeat (50) @(posedge core_clk);
        pulse_core(4);
        repeat (400) @(posedge core_clk);

        $display("RESET-X samples: core %0d, fabric %0d, ring %0d, unknown %0d",
                 samples_core, samples_fab, samples_ring, unknown);
        if (samples_core == 0 || samples_fab == 0 || samples_ring == 0) begin
            $display("RESET-X FAIL: a domain was never sampled");
            $error("reset check did not run");
        end else if (unknown > 0) begin
            $display("RESET-X FAIL: %0d unknown control outputs", unknown);
            $error("unknown control outputs after reset");
        end else begin
            $display("RESET-X PASS");
        end
        $finish;
    end

endmodule
