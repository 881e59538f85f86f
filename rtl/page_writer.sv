// ----------------------------------------------------------------------------
// page_writer.sv    Standby page writes and rewrite from working map
// ----------------------------------------------------------------------------

module page_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        standby,

    // field writes
    input  logic        write,
    input  logic [7:0]  slot,
    input  logic [15:0] field_mask,
    input  logic [15:0] valid,
    input  logic [63:0] select,

    // rewrite
    input  logic        rewrite_start,
    output logic        rewrite_done,
    output logic        map_read,
    output logic [7:0]  map_addr,
    input  logic [63:0] select_rdata,
    input  logic [15:0] valid_rdata,

    // page macros
    output logic        page0_write,
    output logic        page1_write,
    output logic [7:0]  page_addr,
    output logic [95:0] page_data,
    output logic [95:0] page_mask
);

    localparam int FIELDS       = 16;
    localparam int READ_LATENCY = 3;

    logic       reading;
    logic [7:0] read_slot;
    logic [READ_LATENCY-1:0] read_valid;
    logic [7:0] write_slot;
    logic       rewrite_write;
    logic       any_write;

    logic [15:0] word_valid;
    logic [63:0] word_select;
    logic [15:0] word_mask;

    // Rewrite reads, one slot per cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading   <= 1'b0;
            read_slot <= '0;
        end else if (rewrite_start) begin
            reading   <= 1'b1;
            read_slot <= '0;
        end else if (reading) begin
            read_slot <= read_slot + 8'd1;
            if (read_slot == 8'd255) begin
                reading <= 1'b0;
            end
        end
    end

    assign map_read = reading;
    assign map_addr = read_slot;

    // Read data alignment
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= '0;
        end else begin
            read_valid <= {read_valid[READ_LATENCY-2:0], reading};
        end
    end

    assign rewrite_write = read_valid[READ_LATENCY-1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_slot   <= '0;
            rewrite_done <= 1'b0;
        end else begin
            rewrite_done <= rewrite_write && write_slot == 8'd255;
            if (rewrite_start) begin
                write_slot <= '0;
            end else if (rewrite_write) begin
                write_slot <= write_slot + 8'd1;
            end
        end
    end

    // Word select
    always_comb begin
        if (rewrite_write) begin
            word_valid  = valid_rdata;
            word_select = select_rdata;
            word_mask   = '1;
            page_addr   = write_slot;
        end else begin
            word_valid  = valid;
            word_select = select;
            word_mask   = field_mask;
            page_addr   = slot;
        end
    end

    // Fields with even parity, select cleared when not valid
    always_comb begin
        for (int k = 0; k < FIELDS; k++) begin
            page_data[6*k +: 4] = word_valid[k] ? word_select[4*k +: 4] : 4'd0;
            page_data[6*k+4]    = word_valid[k];
            page_data[6*k+5]    = ^page_data[6*k +: 5];
            page_mask[6*k +: 6] = {6{word_mask[k]}};
        end
    end

    assign any_write   = rewrite_write || write;
    assign page0_write = any_write && !standby;
    assign page1_write = any_write && standby;

endmodule
