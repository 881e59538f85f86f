// ----------------------------------------------------------------------------
// tb_scan_write.sv    Page macro port A writes in scan shift
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_scan_write;

    localparam int      CHAINS = 8;
    localparam realtime PERIOD = 40.0;

    // scan_out must be known once every chain has shifted through
    localparam int SETTLE_CYCLES = 1000;

    int shift_cycles = 3000;

    logic              clock = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // All three clocks are one clock, as in the scan flush
    isaba_xcs dut (
        .core_clk       (clock),
        .fab_clk        (clock),
        .ring_clk       (clock),
        .core_rst_n     (1'b1),
        .fab_rst_n      (1'b1),
        .ring_rst_n     (1'b1),
        .scan_mode      (1'b1),
        .scan_en        (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .req_valid      (1'b0),
        .req_data       (32'd0),
        .cmd_ready      (1'b0),
        .fab_slot       (8'd0),
        .fab_mfp        (1'b0),
        .ring_in_frame  (1'b0),
        .ring_in_data   (8'd0),
        .cmd_valid      (),
        .cmd_data       (),
        .req_ready      (),
        .req_done_valid (),
        .req_done_status(),
        .req_done_tag   (),
        .req_done_slot  (),
        .req_done_alt   (),
        .fab_map        (),
        .fab_page       (),
        .ring_out_frame (),
        .ring_out_data  ()
    );

    // ========================================================================
    // Strobes at the macro pins
    // ========================================================================

    // MEN and WEN high at a rising A_CLK, before the model's BIST
    // multiplexer: a write that the shifted strobe asks for, whether or
    // not the macro takes it
    int unsigned strobes[3] = '{0, 0, 0};

    always @(posedge dut.\u_page_0.u_macro .A_CLK)
        if (dut.\u_page_0.u_macro .A_MEN === 1'b1 && dut.\u_page_0.u_macro .A_WEN === 1'b1)
            strobes[0]++;

    always @(posedge dut.\u_page_1.u_macro .A_CLK)
        if (dut.\u_page_1.u_macro .A_MEN === 1'b1 && dut.\u_page_1.u_macro .A_WEN === 1'b1)
            strobes[1]++;

    always @(posedge dut.\u_page_2.u_macro .A_CLK)
        if (dut.\u_page_2.u_macro .A_MEN === 1'b1 && dut.\u_page_2.u_macro .A_WEN === 1'b1)
            strobes[2]++;

    // ========================================================================
    // Shift
    // ========================================================================

    function automatic int unsigned macro_writes(int macro);
        return page_meeting::writes[macro][0] + page_meeting::writes[macro][1];
    endfunction

    int cycles       = 0;
    int unknown_outs = 0;
    int errors       = 0;

    initial begin
        int unsigned writes;
        int unsigned strobe_sum;

        void'($value$plusargs("shift_cycles=%d", shift_cycles));
        page_meeting::window_ps = longint'(PERIOD * 1000.0);

        // random chain data, changed at each falling edge
        #(PERIOD / 2.0);
        for (cycles = 0; cycles < shift_cycles; cycles++) begin
            scan_in = CHAINS'($urandom);
            #(PERIOD / 2.0);
            clock = 1'b1;
            #(PERIOD / 2.0);
            clock = 1'b0;
            if (cycles >= SETTLE_CYCLES && $isunknown(scan_out))
                unknown_outs++;
        end

        writes     = page_meeting::total_writes(0) + page_meeting::total_writes(1);
        strobe_sum = strobes[0] + strobes[1] + strobes[2];
        if (unknown_outs > 0) begin
            errors++;
            $display("ERROR: scan_out unknown in %0d of the shift cycles after cycle %0d", unknown_outs,
                     SETTLE_CYCLES);
        end
        if (strobe_sum == 0) begin
            errors++;
            $display("ERROR: no port A strobe at the macro pins, so nothing was checked");
        end
        for (int macro = 0; macro < 3; macro++)
            $display("SCAN WRITE u_page_%0d: %0d strobes at the pins, %0d writes of page 0 and %0d of page 1, %0d reads of page 0 and %0d of page 1, %0d meetings",
                     macro, strobes[macro], page_meeting::writes[macro][0], page_meeting::writes[macro][1],
                     page_meeting::reads[macro][0], page_meeting::reads[macro][1], page_meeting::meetings[macro]);
        $display("SCAN WRITE RESULT cycles %0d strobes %0d writes %0d macro0 %0d macro1 %0d macro2 %0d reads %0d meetings %0d unknown_writes %0d unknown_outs %0d errors %0d",
                 cycles, strobe_sum, writes, macro_writes(0), macro_writes(1), macro_writes(2),
                 page_meeting::total_reads(0) + page_meeting::total_reads(1), page_meeting::total_meetings(),
                 page_meeting::unknown_writes, unknown_outs, errors);
        if (errors == 0 && cycles == shift_cycles && writes == 0 && page_meeting::unknown_writes == 0)
            $display("SCAN WRITE PASS");
        else
            $display("SCAN WRITE FAIL: %0d port A writes, %0d with an unknown address, %0d errors", writes,
                     page_meeting::unknown_writes, errors);
        $finish;
    end

endmodule
