// ----------------------------------------------------------------------------
// cmd_gen.sv    Time switch command words and command FIFO
// ----------------------------------------------------------------------------

module cmd_gen (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // command fields
    input  logic        push,
    input  logic [2:0]  opcode,
    input  logic        high_flag,
    input  logic        low_flag,
    input  logic [3:0]  first_port,
    input  logic [3:0]  second_port,
    input  logic [7:0]  slot,
    input  logic [7:0]  value,

    // FIFO state
    output logic        room,
    output logic        empty,

    // command link
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [31:0] cmd_data
);

    // The output register counts as the 32nd entry.
    localparam int ENTRIES = 31;
    localparam int REQUEST_ROOM = 18;

    localparam logic [2:0] OPCODE_SET       = 3'b001;
    localparam logic [2:0] OPCODE_EXCHANGE  = 3'b010;
    localparam logic [2:0] OPCODE_CLEAR     = 3'b011;
    localparam logic [2:0] OPCODE_COMMIT    = 3'b101;

    logic [31:0] word;

    logic [31:0] entry [ENTRIES];
    logic [31:0] head_word;
    logic [ENTRIES-1:0] entry_clk;
    logic [ENTRIES-1:0] entry_load;
    logic [4:0]  head;
    logic [4:0]  tail;
    logic [4:0]  stored;
    logic        stored_empty;
    logic        output_free;
    logic        take_stored;
    logic        take_push;
    logic        store_push;
    logic [5:0]  occupancy;

    // ------------------------------------------------------------------------
    // Command word
    // ------------------------------------------------------------------------

    always_comb begin
        word = '0;
        word[31:29] = opcode;
        case (opcode)
            OPCODE_SET: begin
                word[28]    = high_flag;
                word[27:24] = first_port;
                word[23:16] = slot;
                word[15:8]  = value;
            end
            OPCODE_EXCHANGE: begin
                word[28]    = high_flag;
                word[27]    = low_flag;
                word[26:23] = first_port;
                word[22:19] = second_port;
                word[15:8]  = slot;
                word[7:0]   = value;
            end
            OPCODE_CLEAR: begin
                word[26:23] = first_port;
                word[22:19] = second_port;
                word[15:8]  = slot;
            end
            OPCODE_COMMIT: begin
                word[0] = value[0];
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // FIFO
    // ------------------------------------------------------------------------

    assign stored_empty = stored == '0;
    assign output_free  = !cmd_valid || cmd_ready;
    assign take_stored  = output_free && !stored_empty;
    assign take_push    = output_free && stored_empty && push;
    assign store_push   = push && !take_push;

    function automatic logic [4:0] next_index(input logic [4:0] index);
        return (index == 5'(ENTRIES - 1)) ? 5'd0 : index + 5'd1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head   <= '0;
            tail   <= '0;
            stored <= '0;
        end else begin
            if (take_stored) begin
                head <= next_index(head);
            end
            if (store_push) begin
                tail <= next_index(tail);
            end
            stored <= stored + 5'(store_push) - 5'(take_stored);
        end
    end

    // Entry storage, one clock gate per entry
    for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
        assign entry_load[k] = store_push && tail == 5'(k);

        clock_gate u_gate (
            .clk         (clk),
            .enable      (entry_load[k]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[k])
        );

        logic [31:0] held;

        always_ff @(posedge entry_clk[k] or negedge rst_n) begin
            if (!rst_n) begin
                held <= '0;
            end else begin
                held <= word;
            end
        end

        assign entry[k] = held;
    end

    // Head entry
    always_comb begin
        head_word = '0;
        for (int k = 0; k < ENTRIES; k++) begin
            if (head == 5'(k)) begin
                head_word = entry[k];
            end
        end
    end

    // Output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid <= 1'b0;
            cmd_data  <= '0;
        end else if (output_free) begin
            cmd_valid <= take_stored || take_push;
            if (take_stored) begin
                cmd_data <= head_word;
            end else if (take_push) begin
                cmd_data <= word;
            end
        end
    end

    assign occupancy = 6'(stored) + 6'(cmd_valid);
    assign room      = occupancy <= 6'(32 - REQUEST_ROOM);
    assign empty     = occupancy == '0;

endmodule
