// ----------------------------------------------------------------------------
// fabric_read.sv    Page read, parity check and map register
// ----------------------------------------------------------------------------

module fabric_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  fab_slot,
    input  logic        fab_mfp,
    output logic [7:0]  read_addr,
    output logic        multiframe,
    input  logic        page_select,
    input  logic        page_valid,
    input  logic [95:0] page0_data,
    input  logic [95:0] page1_data,
    output logic [95:0] fab_map,
    output logic        fab_page,
    output logic        parity_error
);

    localparam int FIELDS    = 16;
    localparam int LAST_SLOT = 251;

    logic        slot_in_range;
    logic        word_used;
    logic [95:0] page_word;
    logic [95:0] checked_word;
    logic [15:0] field_failed;

    // E1 slot register
    // It drives the page macros' read address directly and carries no
    // reset, so a fab reset never moves the read port between edges.
    always_ff @(posedge clk) begin
        read_addr <= fab_slot;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiframe <= 1'b0;
        end else begin
            multiframe <= fab_mfp;
        end
    end

    // E2 slot range
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_in_range <= 1'b0;
        end else begin
            slot_in_range <= (read_addr <= 8'(LAST_SLOT));
        end
    end

    // Page mux and field parity
    assign page_word = page_select ? page1_data : page0_data;

    always_comb begin
        for (int field = 0; field < FIELDS; field++) begin
            field_failed[field]        = ^page_word[6*field +: 6];
            checked_word[6*field +: 6] = field_failed[field] ? 6'd0 : page_word[6*field +: 6];
        end
    end

    assign word_used = page_valid & slot_in_range;

    // E3 map register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fab_map  <= '0;
            fab_page <= 1'b0;
        end else begin
            fab_map  <= word_used ? checked_word : '0;
            fab_page <= page_select;
        end
    end

    // Sticky parity flag
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parity_error <= 1'b0;
        end else if (word_used && |field_failed) begin
            parity_error <= 1'b1;
        end
    end

endmodule
