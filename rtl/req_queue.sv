// ----------------------------------------------------------------------------
// req_queue.sv    Request FIFO in flip-flops
// ----------------------------------------------------------------------------

module req_queue #(
    parameter int REQ_QUEUE_DEPTH = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        accept,

    // request link
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [31:0] req_data,

    // head
    input  logic        pop,
    output logic        head_valid,
    output logic [31:0] head_word
);

    localparam int INDEX_BITS = $clog2(REQ_QUEUE_DEPTH);
    localparam int COUNT_BITS = $clog2(REQ_QUEUE_DEPTH + 1);

    logic [31:0]                entry [REQ_QUEUE_DEPTH];
    logic [REQ_QUEUE_DEPTH-1:0] entry_clk;
    logic [REQ_QUEUE_DEPTH-1:0] entry_load;
    logic [INDEX_BITS-1:0]      head;
    logic [INDEX_BITS-1:0]      tail;
    logic [COUNT_BITS-1:0]      count;
    logic [COUNT_BITS-1:0]      count_next;
    logic                       push;
    logic                       take;

    function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
        return (index == INDEX_BITS'(REQ_QUEUE_DEPTH - 1)) ? '0 : index + 1'b1;
    endfunction

    assign push = req_valid && req_ready;
    assign take = pop && head_valid;

    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(take);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head      <= '0;
            tail      <= '0;
            count     <= '0;
            req_ready <= 1'b0;
        end else begin
            if (take) begin
                head <= next_index(head);
            end
            if (push) begin
                tail <= next_index(tail);
            end
            count     <= count_next;
            req_ready <= accept && count_next != COUNT_BITS'(REQ_QUEUE_DEPTH);
        end
    end

    // Entry storage, one clock gate per entry
    for (genvar k = 0; k < REQ_QUEUE_DEPTH; k++) begin : g_entry
        assign entry_load[k] = push && tail == INDEX_BITS'(k);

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
                held <= req_data;
            end
        end

        assign entry[k] = held;
    end

    assign head_valid = count != '0;

    // Head entry
    // The index is compared with each entry, because a depth that is not a
    // power of two would leave an indexed read past the last entry open.
    always_comb begin
        head_word = '0;
        for (int k = 0; k < REQ_QUEUE_DEPTH; k++) begin
            if (head == INDEX_BITS'(k)) begin
                head_word = entry[k];
            end
        end
    end

endmodule
