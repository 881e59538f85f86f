// ----------------------------------------------------------------------------
// slot_search.sv    Row and column bitmap free-slot search
// ----------------------------------------------------------------------------

module slot_search (
    input  logic        clk,
    input  logic        rst_n,

    // request, held by sched_ctrl until done
    input  logic        start,
    input  logic [3:0]  input_port,
    input  logic [3:0]  output_port,

    // bitmap reads
    output logic        bitmap_read,
    output logic [5:0]  row_addr,
    output logic [5:0]  col_addr,
    input  logic [63:0] row_rdata,
    input  logic [63:0] col_rdata,

    // result
    output logic        done,
    output logic        both_found,
    output logic [7:0]  both_slot,
    output logic        row_found,
    output logic [7:0]  row_slot,
    output logic        col_found,
    output logic [7:0]  col_slot
);

    localparam int READ_LATENCY = 3;

    logic       issuing;
    logic [1:0] issue_word;

    logic [READ_LATENCY-1:0] word_valid;
    logic [1:0]              word_index [READ_LATENCY];
    logic                    last_word;

    logic [63:0] row_free;
    logic [63:0] col_free;
    logic [63:0] both_free;
    logic        row_hit;
    logic        col_hit;
    logic        both_hit;
    logic [5:0]  row_bit;
    logic [5:0]  col_bit;
    logic [5:0]  both_bit;

    // Lowest set bit
    function automatic logic [6:0] first_set(input logic [63:0] bits);
        logic [6:0] result;
        result = '0;
        for (int k = 63; k >= 0; k--) begin
            if (bits[k]) begin
                result = {1'b1, 6'(k)};
            end
        end
        return result;
    endfunction

    // Read issue, four words per bitmap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issuing    <= 1'b0;
            issue_word <= '0;
        end else if (start) begin
            issuing    <= 1'b1;
            issue_word <= '0;
        end else if (issuing) begin
            issue_word <= issue_word + 2'd1;
            if (issue_word == 2'd3) begin
                issuing <= 1'b0;
            end
        end
    end

    assign bitmap_read = issuing;
    assign row_addr    = issuing ? {input_port, issue_word} : '0;
    assign col_addr    = issuing ? {output_port, issue_word} : '0;

    // Read data alignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= '0;
            for (int stage = 0; stage < READ_LATENCY; stage++) begin
                word_index[stage] <= '0;
            end
        end else begin
            word_valid[0] <= issuing;
            word_index[0] <= issue_word;
            for (int stage = 1; stage < READ_LATENCY; stage++) begin
                word_valid[stage] <= word_valid[stage-1];
                word_index[stage] <= word_index[stage-1];
            end
        end
    end

    assign last_word = word_valid[READ_LATENCY-1] && word_index[READ_LATENCY-1] == 2'd3;

    // Word search
    assign row_free  = ~row_rdata;
    assign col_free  = ~col_rdata;
    assign both_free = row_free & col_free;

    assign {row_hit, row_bit}   = first_set(row_free);
    assign {col_hit, col_bit}   = first_set(col_free);
    assign {both_hit, both_bit} = first_set(both_free);

    // Keep the first hit of each kind
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            both_found <= 1'b0;
            both_slot  <= '0;
            row_found  <= 1'b0;
            row_slot   <= '0;
            col_found  <= 1'b0;
            col_slot   <= '0;
        end else if (start) begin
            both_found <= 1'b0;
            row_found  <= 1'b0;
            col_found  <= 1'b0;
        end else if (word_valid[READ_LATENCY-1]) begin
            if (!both_found && both_hit) begin
                both_found <= 1'b1;
                both_slot  <= {word_index[READ_LATENCY-1], both_bit};
            end
            if (!row_found && row_hit) begin
                row_found <= 1'b1;
                row_slot  <= {word_index[READ_LATENCY-1], row_bit};
            end
            if (!col_found && col_hit) begin
                col_found <= 1'b1;
                col_slot  <= {word_index[READ_LATENCY-1], col_bit};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= last_word;
        end
    end

endmodule
