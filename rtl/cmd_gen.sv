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

    // The output and next registers count as the last two of 32 entries.
    localparam int ENTRIES = 30;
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
    logic        stored_any;
    logic        store_push;
    logic        next_valid;
    logic [31:0] next_word;
    logic [5:0]  occupancy;

    // Kept, so that synthesis leaves cmd_ready one multiplexer ahead of
    // the registers and does not fold it into the logic behind them.
    (* keep *) logic        hold_cmd_valid;
    (* keep *) logic [31:0] hold_cmd_data;
    (* keep *) logic        hold_next_valid;
    (* keep *) logic [4:0]  hold_stored;

    logic                   move_pop;
    (* keep *) logic        move_cmd_valid;
    (* keep *) logic [31:0] next_or_push;
    (* keep *) logic        move_next_valid;
    (* keep *) logic [31:0] move_next_word;
    (* keep *) logic [4:0]  move_head;
    (* keep *) logic [4:0]  move_stored;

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
    // Entry store
    // ------------------------------------------------------------------------

    // A pushed word is stored whenever the next register is full or the
    // store holds words, so the store write never waits for cmd_ready. When
    // the next register takes that word in the same cycle, it is stored and
    // popped at once.
    assign stored_any = stored != '0;
    assign store_push = push && (next_valid || stored_any);

    function automatic logic [4:0] next_index(input logic [4:0] index);
        return (index == 5'(ENTRIES - 1)) ? 5'd0 : index + 5'd1;
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail <= '0;
        end else if (store_push) begin
            tail <= next_index(tail);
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

    // ------------------------------------------------------------------------
    // Output and next registers
    // ------------------------------------------------------------------------

    // cmd_ready arrives 4.0 ns into the period, so both outcomes of the
    // cycle are built from registers and push alone and cmd_ready only
    // chooses between them. Without cmd_valid the two outcomes are equal.

    // cmd_ready low
    assign hold_cmd_valid  = cmd_valid || push;
    assign hold_cmd_data   = cmd_valid ? cmd_data : word;
    assign hold_next_valid = next_valid || (cmd_valid && push);
    assign hold_stored     = stored + 5'(store_push);

    // Next word, or the pushed word where there is none
    assign next_or_push = next_valid ? next_word : word;

    // cmd_ready high
    assign move_pop        = next_valid && (stored_any || push);
    assign move_cmd_valid  = next_valid || push;
    assign move_next_valid = move_pop;
    assign move_next_word  = stored_any ? head_word : word;
    assign move_head       = move_pop ? next_index(head) : head;
    assign move_stored     = stored + 5'(store_push) - 5'(move_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_valid  <= 1'b0;
            cmd_data   <= '0;
            next_valid <= 1'b0;
            next_word  <= '0;
            head       <= '0;
            stored     <= '0;
        end else begin
            cmd_valid  <= cmd_ready ? move_cmd_valid : hold_cmd_valid;
            cmd_data   <= cmd_ready ? next_or_push : hold_cmd_data;
            next_valid <= cmd_ready ? move_next_valid : hold_next_valid;
            next_word  <= cmd_ready ? move_next_word : next_or_push;
            head       <= cmd_ready ? move_head : head;
            stored     <= cmd_ready ? move_stored : hold_stored;
        end
    end

    assign occupancy = 6'(stored) + 6'(next_valid) + 6'(cmd_valid);
    assign room      = occupancy <= 6'(32 - REQUEST_ROOM);
    assign empty     = occupancy == '0;

endmodule
