// ----------------------------------------------------------------------------
// tb_parity_compact.sv    Soft error in a two-page macro, parity path
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module tb_parity_compact;

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic fab_rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #(3.63635ns) core_clk = ~core_clk;
    always #(6.43ns) fab_clk = ~fab_clk;
    always #(20ns) ring_clk = ~ring_clk;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic        req_valid = 1'b0;
    logic        req_ready;
    logic [31:0] req_data = '0;
    logic        req_done_valid;
    logic [5:0]  req_done_tag;
    logic [2:0]  req_done_status;
    logic [7:0]  req_done_slot;
    logic [7:0]  req_done_alt;
    logic        cmd_valid;
    logic [31:0] cmd_data;
    logic [7:0]  fab_slot = '0;
    logic        fab_mfp = 1'b0;
    logic [95:0] fab_map;
    logic        fab_page;
    logic [7:0]  ring_in_data = '0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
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
        .cmd_ready       (1'b1),
        .cmd_data        (cmd_data),
        .fab_slot        (fab_slot),
        .fab_mfp         (fab_mfp),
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
    // Error count
    // ========================================================================

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $error("%t: %s", $realtime, message);
    endfunction

    // ========================================================================
    // Page macro contents
    // ========================================================================

    // Each macro holds both pages of one third of the word, with the page
    // as address bit 8. The soft error is placed straight into the memory
    // array of the kit's model, between two clock edges, as an upset of the
    // cell would be.
    function automatic logic [31:0] macro_word(bit page, int part, int slot);
        case (part)
            0:       return dut.u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{page, 8'(slot)}];
            1:       return dut.u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{page, 8'(slot)}];
            2:       return dut.u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{page, 8'(slot)}];
            default: return 'x;
        endcase
    endfunction

    function automatic void set_macro_word(bit page, int part, int slot, logic [31:0] value);
        case (part)
            0:       dut.u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{page, 8'(slot)}] = value;
            1:       dut.u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{page, 8'(slot)}] = value;
            2:       dut.u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[{page, 8'(slot)}] = value;
            default: ;
        endcase
    endfunction

    function automatic logic [95:0] page_word(bit page, int slot);
        return {macro_word(page, 2, slot), macro_word(page, 1, slot), macro_word(page, 0, slot)};
    endfunction

    function automatic void upset(bit page, int slot, int position);
        logic [31:0] value;
        value = macro_word(page, position / 32, slot);
        value[position % 32] = ~value[position % 32];
        set_macro_word(page, position / 32, slot, value);
        $display("%t: bit %0d of slot %0d of page %0d inverted in u_page_%0d", $realtime, position, slot, page,
                 position / 32);
    endfunction

    // ========================================================================
    // Expected map
    // ========================================================================

    localparam int LAST_SLOT = 251;

    logic [95:0] committed[256];
    logic [95:0] shown[256];

    function automatic logic [5:0] field(int input_port);
        logic [4:0] payload;
        payload = {1'b1, 4'(input_port)};
        return {^payload, payload};
    endfunction

    // ========================================================================
    // Fabric and map checker
    // ========================================================================

    // One multiframe is one pass over the 256 slot addresses.
    longint fab_edge = 0;
    bit [7:0] launched[8];
    bit map_armed = 1'b0;
    bit flag_expected = 1'b0;
    int bad_slot = -1;
    int words_checked = 0;
    int bad_words_checked = 0;
    int flag_checks_high = 0;
    int flag_checks_low = 0;

    always @(posedge fab_clk) begin
        fab_edge++;
        launched[fab_edge % 8] = 8'(fab_edge);
        fab_slot <= #(1ns) 8'(fab_edge);
        fab_mfp <= #(1ns) 8'(fab_edge) == 8'd0;
    end

    // A word is loaded at E3 and sampled by the fabric at E4, so the half
    // period between them gives the same values without a race.
    always @(negedge fab_clk) begin
        bit [7:0] slot;
        logic [95:0] expected;
        slot = launched[(fab_edge - 3) % 8];
        if (fab_rst_n !== 1'b1) begin
            if (fab_map !== '0 || fab_page !== 1'b0)
                fail("fab_map or fab_page not zero in fabric reset");
        end else begin
            if (map_armed && fab_edge > 4) begin
                expected = (slot > LAST_SLOT) ? '0 : shown[slot];
                words_checked++;
                if (int'(slot) == bad_slot) begin
                    bad_words_checked++;
                    flag_expected = 1'b1;
                end
                if (fab_map !== expected)
                    fail($sformatf("slot %0d: fab_map %h, expected %h", slot, fab_map, expected));
            end
            if (dut.u_fabric_read.parity_error !== flag_expected)
                fail($sformatf("parity flag %b, expected %b (slot %0d on fab_map)",
                               dut.u_fabric_read.parity_error, flag_expected, slot));
            else if (flag_expected)
                flag_checks_high++;
            else
                flag_checks_low++;
        end
    end

    task automatic wait_multiframes(int count);
        repeat (count) begin
            @(posedge fab_clk iff fab_slot == 8'd255);
            @(posedge fab_clk);
        end
    endtask

    // ========================================================================
    // Request link and completions
    // ========================================================================

    typedef struct {
        bit [5:0] tag;
        bit [2:0] status;
        bit [7:0] slot;
    } completion_t;

    completion_t awaited[$];
    int next_tag = 1;
    int completions = 0;

    always @(posedge core_clk) begin
        completion_t head;
        if (core_rst_n === 1'b1 && req_done_valid === 1'b1) begin
            completions++;
            if (awaited.size() == 0) begin
                fail("completion without a request");
            end else begin
                head = awaited.pop_front();
                if (req_done_tag !== head.tag || req_done_status !== head.status ||
                    req_done_slot !== head.slot || req_done_alt !== 8'd255)
                    fail($sformatf("completion tag %0d status %0d slot %0d alt %0d, expected %0d %0d %0d 255",
                                   req_done_tag, req_done_status, req_done_slot, req_done_alt,
                                   head.tag, head.status, head.slot));
            end
        end
    end

    task automatic send(bit [31:0] word, bit [7:0] slot);
        awaited.push_back('{tag: word[5:0], status: 3'd0, slot: slot});
        @(posedge core_clk);
        req_valid <= #(1ns) 1'b1;
        req_data <= #(1ns) word;
        do
            @(posedge core_clk);
        while (req_ready !== 1'b1);
        req_valid <= #(1ns) 1'b0;
    endtask

    task automatic wait_completions();
        int cycles = 0;
        while (awaited.size() > 0 && cycles < 20000) begin
            @(posedge core_clk);
            cycles++;
        end
        if (awaited.size() > 0)
            fail($sformatf("%0d requests not completed in 20,000 cycles", awaited.size()));
        repeat (4) @(posedge core_clk);
    endtask

    // Each connection takes its tag as both timeslots, so none is shared
    task automatic add(int input_port, int output_port, int slot);
        send({2'b01, 4'(input_port), 4'(output_port), 8'(next_tag), 8'(next_tag), 6'(next_tag)}, 8'(slot));
        next_tag++;
        committed[slot][6*output_port +: 6] = field(input_port);
    endtask

    task automatic commit(bit page);
        map_armed = 1'b0;
        send({2'b11, 24'd0, 6'(next_tag++)}, 8'(page));
        wait_completions();
        if (fab_page !== page)
            fail($sformatf("fab_page %b after the COMMIT, expected %b", fab_page, page));
        shown = committed;
    endtask

    // ========================================================================
    // Configuration ring
    // ========================================================================

    // A read frame addressed here comes back one ring cycle later with hop
    // count 255 and the register value in symbols 2 to 5.
    task automatic ring_read(bit [6:0] index, output bit [31:0] value);
        bit [7:0] symbols[8];
        bit [7:0] returned[$];
        symbols = '{8'd0, {1'b0, index}, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
        for (int k = 0; k < 9; k++) begin
            @(posedge ring_clk);
            if (ring_out_frame === 1'b1)
                returned.push_back(ring_out_data);
            ring_in_frame <= #(1ns) k < 6;
            ring_in_data <= #(1ns) (k < 6) ? symbols[k] : 8'h00;
        end
        value = 'x;
        if (returned.size() != 6 || returned[0] !== 8'd255 || returned[1] !== {1'b0, index})
            fail($sformatf("ring read of index %0d came back as %p", index, returned));
        else
            value = {returned[2], returned[3], returned[4], returned[5]};
    endtask

    int status_reads = 0;

    // Read-only values are at most 64 ring cycles old, so the read waits 80.
    task automatic check_status_parity(bit expected);
        bit [31:0] status;
        repeat (80) @(posedge ring_clk);
        ring_read(7'h02, status);
        status_reads++;
        $display("%t: STATUS %h", $realtime, status);
        if (status[4] !== expected)
            fail($sformatf("STATUS bit 4 is %b, expected %b", status[4], expected));
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    localparam int UPSET_SLOT   = 0;
    localparam int UNSENT_SLOT  = 253;
    localparam int ROUNDS       = 6;

    // One bit in a connected field of each macro at slot 0: field 2 in
    // u_page_0, and fields 5 and 10, which span two macros, in u_page_1 and
    // u_page_2.
    localparam int UPSET_BIT[3]    = '{14, 32, 64};
    localparam int UPSET_OUTPUT[3] = '{2, 5, 10};

    int rounds_done = 0;
    int rounds_caught = 0;

    // A fabric reset clears the sticky flag, selects page 0 without
    // page-valid and shows all zeros. The core then rewrites page 1.
    task automatic fabric_reset();
        @(posedge fab_clk);
        map_armed = 1'b0;
        bad_slot = -1;
        fab_rst_n <= #(1ns) 1'b0;
        repeat (4) @(posedge fab_clk);
        fab_rst_n <= #(1ns) 1'b1;
        flag_expected = 1'b0;
        repeat (4) @(posedge fab_clk);
        shown = '{default: '0};
        map_armed = 1'b1;
        check_status_parity(1'b0);
        repeat (200) @(posedge core_clk);
    endtask

    // One soft error in one macro and one page, with the page shown
    task automatic round(bit page, int part);
        logic [95:0] stored;
        logic [31:0] kept;
        int seen_before;

        $display("%t: round %0d, u_page_%0d, page %0d", $realtime, rounds_done, part, page);
        fabric_reset();

        // page shown: the first COMMIT after the reset flips to page 1
        commit(1'b1);
        if (page == 1'b0)
            commit(1'b0);
        map_armed = 1'b1;
        stored = page_word(page, UPSET_SLOT);
        if (stored !== committed[UPSET_SLOT])
            fail($sformatf("page %0d slot %0d holds %h, expected %h", page, UPSET_SLOT, stored,
                           committed[UPSET_SLOT]));

        // The standby page's word of the same slot is not read
        @(posedge fab_clk iff fab_slot == 8'd128);
        kept = macro_word(!page, part, UPSET_SLOT);
        upset(!page, UPSET_SLOT, UPSET_BIT[part]);
        wait_multiframes(2);
        check_status_parity(1'b0);
        @(posedge fab_clk iff fab_slot == 8'd128);
        set_macro_word(!page, part, UPSET_SLOT, kept);

        // A word that is not sent
        @(posedge fab_clk iff fab_slot == 8'd128);
        upset(page, UNSENT_SLOT, UPSET_BIT[part]);
        wait_multiframes(2);
        check_status_parity(1'b0);

        // A sent word: the whole field is sent as zeros
        seen_before = bad_words_checked;
        @(posedge fab_clk iff fab_slot == 8'd128);
        upset(page, UPSET_SLOT, UPSET_BIT[part]);
        shown[UPSET_SLOT][6*UPSET_OUTPUT[part] +: 6] = 6'd0;
        bad_slot = UPSET_SLOT;
        wait_multiframes(2);
        if (bad_words_checked == seen_before)
            fail("the corrupted word never reached fab_map");
        else
            rounds_caught++;
        check_status_parity(1'b1);

        // The page becomes standby and is rewritten from the working map
        bad_slot = -1;
        commit(!page);
        map_armed = 1'b1;
        wait_multiframes(1);
        stored = page_word(page, UPSET_SLOT);
        if (stored !== committed[UPSET_SLOT])
            fail($sformatf("page %0d slot %0d holds %h after its rewrite, expected %h", page, UPSET_SLOT, stored,
                           committed[UPSET_SLOT]));
        stored = page_word(page, UNSENT_SLOT);
        if (stored !== committed[UNSENT_SLOT])
            fail($sformatf("page %0d slot %0d holds %h after its rewrite, expected %h", page, UNSENT_SLOT, stored,
                           committed[UNSENT_SLOT]));
        check_status_parity(1'b1);
        rounds_done++;
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        foreach (committed[slot])
            committed[slot] = '0;
        shown = committed;

        // Resets
        repeat (6) @(posedge ring_clk);
        core_rst_n <= #(1ns) 1'b1;
        fab_rst_n <= #(1ns) 1'b1;
        ring_rst_n <= #(1ns) 1'b1;
        @(posedge core_clk iff req_ready === 1'b1);

        // Connections on slots 0 and 1, with a field in each macro at slot 0
        add(3, 5, 0);
        add(7, 2, 0);
        add(1, 9, 0);
        add(9, 10, 0);
        add(3, 2, 1);
        wait_completions();

        // Each macro, in both pages
        for (int page = 1; page >= 0; page--)
            for (int part = 0; part < 3; part++)
                round(page[0], part);

        // Verdict
        $display("rounds %0d, corrupted words caught in %0d, words checked %0d, corrupted words checked %0d, %s",
                 rounds_done, rounds_caught, words_checked, bad_words_checked,
                 $sformatf("flag checked high %0d and low %0d, STATUS reads %0d, completions %0d",
                           flag_checks_high, flag_checks_low, status_reads, completions));
        if (rounds_done != ROUNDS || rounds_caught != ROUNDS || flag_checks_high == 0 || flag_checks_low == 0 ||
            status_reads < 5 * ROUNDS)
            fail("a check never fired");
        if (errors == 0)
            $display("PARITY PASS");
        else
            $display("PARITY FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #(4ms);
        fail("time-out at 4 ms");
        $display("PARITY FAIL: %0d errors", errors);
        $finish;
    end

endmodule
