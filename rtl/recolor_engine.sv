// ----------------------------------------------------------------------------
// recolor_engine.sv    Slot plane load, alternating-path walk, write-back
// ----------------------------------------------------------------------------

module recolor_engine (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // request, held by sched_ctrl until done
    input  logic        start,
    input  logic        direct,
    input  logic [3:0]  input_port,
    input  logic [3:0]  output_port,
    input  logic [7:0]  slot_a,
    input  logic [7:0]  slot_b,
    input  logic [7:0]  input_timeslot,
    input  logic [7:0]  output_timeslot,
    output logic        done,

    // working map
    output logic        map_enable,
    output logic        map_write,
    output logic [7:0]  map_addr,
    output logic [63:0] select_wdata,
    output logic [63:0] select_wmask,
    output logic [15:0] valid_wdata,
    output logic [15:0] valid_wmask,
    input  logic [63:0] select_rdata,
    input  logic [15:0] valid_rdata,

    // bitmaps
    output logic        row_write,
    output logic [5:0]  row_addr,
    output logic [63:0] row_wdata,
    output logic [63:0] row_wmask,
    output logic        col_write,
    output logic [5:0]  col_addr,
    output logic [63:0] col_wdata,
    output logic [63:0] col_wmask,

    // standby page
    output logic        page_write,
    output logic [7:0]  page_slot,
    output logic [15:0] page_field_mask,
    output logic [15:0] page_valid,
    output logic [63:0] page_select,

    // commands
    output logic        cmd_push,
    output logic [2:0]  cmd_opcode,
    output logic        cmd_high_flag,
    output logic        cmd_low_flag,
    output logic [3:0]  cmd_first_port,
    output logic [3:0]  cmd_second_port,
    output logic [7:0]  cmd_slot,
    output logic [7:0]  cmd_value
);

    localparam int PORTS = 16;

    localparam logic [2:0] OPCODE_SET      = 3'b001;
    localparam logic [2:0] OPCODE_EXCHANGE = 3'b010;

    typedef enum logic [2:0] {
        IDLE,
        LOAD,
        WALK,
        WRITE_A,
        WRITE_B,
        WRITE_LAST
    } state_t;

    state_t     state;
    logic [2:0] load_cycle;

    // Planes a and b indexed by output (column), plane b also by input (row)
    // The walk visits every input at most once and reads plane b there
    // before the swap, and the write-back takes the column planes. So the
    // row-indexed plane b needs no swap and plane a no row-indexed form.
    logic       column_a_valid  [PORTS];
    logic [3:0] column_a_input  [PORTS];
    logic       column_b_valid  [PORTS];
    logic [3:0] column_b_input  [PORTS];
    logic       row_b_valid     [PORTS];
    logic [3:0] row_b_output    [PORTS];

    logic       load_a;
    logic       load_b;
    logic       plane_enable;
    logic       plane_clk;
    logic       read_row_valid  [PORTS];
    logic [3:0] read_row_output [PORTS];

    logic [3:0] walk_output;
    logic       step_input_valid;
    logic [3:0] step_input;
    logic       step_next_valid;
    logic [3:0] step_next_output;
    logic       last_is_input;
    logic [3:0] last_port;

    logic [15:0] new_output;
    logic [63:0] new_select;
    logic [15:0] new_valid;
    logic [7:0]  column_slot;
    logic [63:0] b_select;
    logic [15:0] b_valid;

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state      <= IDLE;
            load_cycle <= '0;
        end else begin
            case (state)
                IDLE: begin
                    load_cycle <= '0;
                    if (start) begin
                        state <= direct ? WRITE_A : LOAD;
                    end
                end
                LOAD: begin
                    load_cycle <= load_cycle + 3'd1;
                    if (load_cycle == 3'd4) begin
                        state <= WALK;
                    end
                end
                WALK: begin
                    if (!step_next_valid) begin
                        state <= WRITE_A;
                    end
                end
                WRITE_A: begin
                    state <= WRITE_B;
                end
                WRITE_B: begin
                    state <= direct ? IDLE : WRITE_LAST;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
        end else begin
            done <= (state == WRITE_B && direct) || state == WRITE_LAST;
        end
    end

    // ------------------------------------------------------------------------
    // Plane load
    // ------------------------------------------------------------------------

    // Read data of slot a arrives three cycles after its read, slot b one
    // cycle later.
    assign load_a = state == LOAD && load_cycle == 3'd3;
    assign load_b = state == LOAD && load_cycle == 3'd4;

    // Row-indexed form of the word being read
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            read_row_valid[p]  = 1'b0;
            read_row_output[p] = '0;
            for (int o = 0; o < PORTS; o++) begin
                if (valid_rdata[o] && select_rdata[4*o +: 4] == 4'(p)) begin
                    read_row_valid[p]  = 1'b1;
                    read_row_output[p] = read_row_output[p] | 4'(o);
                end
            end
        end
    end

    assign plane_enable = load_a || load_b || state == WALK;

    clock_gate u_plane_gate (
        .clk         (clk),
        .enable      (plane_enable),
        .test_enable (scan_en),
        .gated_clk   (plane_clk)
    );

    // ------------------------------------------------------------------------
    // Walk step
    // ------------------------------------------------------------------------

    // Column hop in plane a, then row hop in plane b
    assign step_input_valid = column_a_valid[walk_output];
    assign step_input       = column_a_input[walk_output];
    assign step_next_valid  = step_input_valid && row_b_valid[step_input];
    assign step_next_output = row_b_output[step_input];

    always_ff @(posedge plane_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < PORTS; k++) begin
                column_a_valid[k] <= 1'b0;
                column_a_input[k] <= '0;
                column_b_valid[k] <= 1'b0;
                column_b_input[k] <= '0;
                row_b_valid[k]    <= 1'b0;
                row_b_output[k]   <= '0;
            end
        end else begin
            for (int k = 0; k < PORTS; k++) begin
                if (load_a) begin
                    column_a_valid[k] <= valid_rdata[k];
                    column_a_input[k] <= select_rdata[4*k +: 4];
                end
                if (load_b) begin
                    column_b_valid[k] <= valid_rdata[k];
                    column_b_input[k] <= select_rdata[4*k +: 4];
                    row_b_valid[k]    <= read_row_valid[k];
                    row_b_output[k]   <= read_row_output[k];
                end

                // Swap a and b at the step's output
                if (state == WALK && walk_output == 4'(k)) begin
                    column_a_valid[k] <= column_b_valid[k];
                    column_a_input[k] <= column_b_input[k];
                    column_b_valid[k] <= column_a_valid[k];
                    column_b_input[k] <= column_a_input[k];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_output   <= '0;
            last_is_input <= 1'b0;
            last_port     <= '0;
        end else if (start) begin
            walk_output <= output_port;
        end else if (state == WALK) begin
            if (step_next_valid) begin
                walk_output <= step_next_output;
            end else begin
                last_is_input <= step_input_valid;
                last_port     <= step_input_valid ? step_input : walk_output;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Write-back
    // ------------------------------------------------------------------------

    // Slot a with the new connection added at its output
    assign new_output = 16'b1 << output_port;

    always_comb begin
        for (int k = 0; k < PORTS; k++) begin
            new_valid[k]        = column_a_valid[k] || new_output[k];
            new_select[4*k +: 4] = new_output[k] ? input_port : column_a_input[k];
            b_valid[k]          = column_b_valid[k];
            b_select[4*k +: 4]  = column_b_input[k];
        end
    end

    assign column_slot = direct ? slot_a : slot_b;

    // Working map
    always_comb begin
        map_enable   = 1'b0;
        map_write    = 1'b0;
        map_addr     = slot_a;
        select_wdata = new_select;
        select_wmask = '1;
        valid_wdata  = new_valid;
        valid_wmask  = '1;
        case (state)
            LOAD: begin
                map_enable = load_cycle < 3'd2;
                map_addr   = load_cycle[0] ? slot_b : slot_a;
            end
            WRITE_A: begin
                map_enable = 1'b1;
                map_write  = 1'b1;
                if (direct) begin
                    for (int k = 0; k < PORTS; k++) begin
                        select_wmask[4*k +: 4] = {4{new_output[k]}};
                    end
                    valid_wmask = new_output;
                end
            end
            WRITE_B: begin
                map_enable   = !direct;
                map_write    = 1'b1;
                map_addr     = slot_b;
                select_wdata = b_select;
                valid_wdata  = b_valid;
            end
            default: begin
            end
        endcase
    end

    // Bitmaps
    // Row i gains slot a and column o gains slot b (slot a when direct).
    // The path's far end then loses one slot and gains the other, written
    // one bit at a time because a and b can lie in different words.
    always_comb begin
        row_write = 1'b0;
        row_addr  = {input_port, slot_a[7:6]};
        row_wdata = '1;
        row_wmask = 64'b1 << slot_a[5:0];
        col_write = 1'b0;
        col_addr  = {output_port, column_slot[7:6]};
        col_wdata = '1;
        col_wmask = 64'b1 << column_slot[5:0];
        case (state)
            WRITE_A: begin
                row_write = 1'b1;
                col_write = 1'b1;
            end
            WRITE_B: begin
                row_write = !direct && last_is_input;
                row_addr  = {last_port, slot_a[7:6]};
                row_wdata = '0;
                col_write = !direct && !last_is_input;
                col_addr  = {last_port, slot_a[7:6]};
                col_wmask = 64'b1 << slot_a[5:0];
            end
            WRITE_LAST: begin
                row_write = last_is_input;
                row_addr  = {last_port, slot_b[7:6]};
                row_wmask = 64'b1 << slot_b[5:0];
                col_write = !last_is_input;
                col_addr  = {last_port, slot_b[7:6]};
                col_wdata = '0;
                col_wmask = 64'b1 << slot_b[5:0];
            end
            default: begin
            end
        endcase
    end

    // Standby page
    always_comb begin
        page_write      = 1'b0;
        page_slot       = slot_a;
        page_field_mask = direct ? new_output : '1;
        page_valid      = new_valid;
        page_select     = new_select;
        case (state)
            WRITE_A: begin
                page_write = 1'b1;
            end
            WRITE_B: begin
                page_write      = !direct;
                page_slot       = slot_b;
                page_field_mask = '1;
                page_valid      = b_valid;
                page_select     = b_select;
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    // EXCHANGE per step, then both SETs
    always_comb begin
        cmd_push        = 1'b0;
        cmd_opcode      = OPCODE_SET;
        cmd_high_flag   = 1'b0;
        cmd_low_flag    = 1'b0;
        cmd_first_port  = input_port;
        cmd_second_port = '0;
        cmd_slot        = slot_a;
        cmd_value       = input_timeslot;
        case (state)
            WALK: begin
                cmd_push        = 1'b1;
                cmd_opcode      = OPCODE_EXCHANGE;
                cmd_high_flag   = step_input_valid;
                cmd_low_flag    = 1'b1;
                cmd_first_port  = step_input_valid ? step_input : 4'd0;
                cmd_second_port = walk_output;
                cmd_value       = slot_b;
            end
            WRITE_A: begin
                cmd_push = 1'b1;
            end
            WRITE_B: begin
                cmd_push       = 1'b1;
                cmd_high_flag  = 1'b1;
                cmd_first_port = output_port;
                cmd_value      = output_timeslot;
            end
            default: begin
            end
        endcase
    end

endmodule
