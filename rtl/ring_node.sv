// ----------------------------------------------------------------------------
// ring_node.sv    Configuration ring node and register file
// ----------------------------------------------------------------------------

module ring_node (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [7:0]  in_data,
    input  logic        in_frame,
    output logic [7:0]  out_data,
    output logic        out_frame,
    output logic [31:0] flip_timeout,
    input  logic [31:0] status,
    input  logic [31:0] requests,
    input  logic [31:0] recolors,
    input  logic [31:0] timeouts
);

    localparam logic [31:0] BLOCK_ID        = 32'h4958_0100;
    localparam logic [31:0] TIMEOUT_DEFAULT = 32'h0002_0000;

    localparam logic [6:0] INDEX_ID           = 7'h00;
    localparam logic [6:0] INDEX_FLIP_TIMEOUT = 7'h01;
    localparam logic [6:0] INDEX_STATUS       = 7'h02;
    localparam logic [6:0] INDEX_REQUESTS     = 7'h03;
    localparam logic [6:0] INDEX_RECOLORS     = 7'h04;
    localparam logic [6:0] INDEX_TIMEOUTS     = 7'h05;

    // Symbol positions
    localparam logic [2:0] HOP_COUNT = 3'd0;
    localparam logic [2:0] COMMAND   = 3'd1;
    localparam logic [2:0] DATA_MSB  = 3'd2;
    localparam logic [2:0] DATA_LSB  = 3'd5;
    localparam logic [2:0] PAST_DATA = 3'd6;

    logic [2:0]  position;
    logic [2:0]  position_state;
    logic        released;
    logic        marker_previous;
    logic        addressed;
    logic        write_frame;
    logic [6:0]  index;
    logic [31:0] read_word;
    logic [23:0] write_word;
    logic [31:0] register_value;
    logic        data_symbol;
    logic        read_symbol;

    // Marker of the previous edge
    // This flop has no reset, so that it still samples the marker on the
    // last edge on which the node is held.
    always_ff @(posedge clk) begin
        marker_previous <= in_frame;
    end

    // Symbol position
    // On the first edge after the release the position comes from the
    // marker of the last held edge. A frame that starts on that first edge
    // is served, and one already under way is passed on unchanged.
    assign position = released ? position_state : (marker_previous ? PAST_DATA : HOP_COUNT);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            released       <= 1'b0;
            position_state <= PAST_DATA;
        end else begin
            released <= 1'b1;
            if (!in_frame) begin
                position_state <= HOP_COUNT;
            end else if (position != PAST_DATA) begin
                position_state <= position + 3'd1;
            end else begin
                position_state <= PAST_DATA;
            end
        end
    end

    // Register read mux
    always_comb begin
        case (in_data[6:0])
            INDEX_ID:           register_value = BLOCK_ID;
            INDEX_FLIP_TIMEOUT: register_value = flip_timeout;
            INDEX_STATUS:       register_value = status;
            INDEX_REQUESTS:     register_value = requests;
            INDEX_RECOLORS:     register_value = recolors;
            INDEX_TIMEOUTS:     register_value = timeouts;
            default:            register_value = 32'd0;
        endcase
    end

    // Frame header
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            addressed   <= 1'b0;
            write_frame <= 1'b0;
            index       <= 7'd0;
        end else if (in_frame && position == HOP_COUNT) begin
            addressed   <= in_data == 8'd0;
        end else if (in_frame && position == COMMAND) begin
            write_frame <= in_data[7];
            index       <= in_data[6:0];
        end
    end

    assign data_symbol = in_frame && position >= DATA_MSB && position <= DATA_LSB;
    assign read_symbol = data_symbol && addressed && !write_frame;

    // Read and write data
    // The read value is taken whole at the command symbol, so a counter
    // that moves during the frame still reads as one coherent word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word  <= '0;
            write_word <= '0;
        end else if (in_frame && position == COMMAND) begin
            read_word  <= register_value;
        end else if (data_symbol) begin
            read_word  <= read_word << 8;
            write_word <= {write_word[15:0], in_data};
        end
    end

    // FLIP_TIMEOUT register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flip_timeout <= TIMEOUT_DEFAULT;
        end else if (in_frame && position == DATA_LSB && addressed && write_frame && index == INDEX_FLIP_TIMEOUT) begin
            flip_timeout <= {write_word, in_data};
        end
    end

    // One-cycle pass-through
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_data  <= 8'd0;
            out_frame <= 1'b0;
        end else begin
            out_frame <= in_frame;
            if (in_frame && position == HOP_COUNT) begin
                out_data <= in_data - 8'd1;
            end else if (read_symbol) begin
                out_data <= read_word[31:24];
            end else begin
                out_data <= in_data;
            end
        end
    end

endmodule
