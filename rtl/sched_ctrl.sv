// ----------------------------------------------------------------------------
// sched_ctrl.sv    Request sequencing, initialization, commit and flip
// ----------------------------------------------------------------------------

module sched_ctrl (
    input  logic        clk,
    input  logic        rst_n,

    // request queue
    output logic        accept,
    output logic        pop,
    input  logic        head_valid,
    input  logic [31:0] head_word,

    // slot search
    output logic        search_start,
    output logic [3:0]  input_port,
    output logic [3:0]  output_port,
    input  logic        search_done,
    input  logic        both_found,
    input  logic [7:0]  both_slot,
    input  logic        row_found,
    input  logic [7:0]  row_slot,
    input  logic        col_found,
    input  logic [7:0]  col_slot,

    // recoloring engine
    output logic        engine_start,
    output logic        engine_direct,
    output logic [7:0]  engine_slot_a,
    output logic [7:0]  engine_slot_b,
    output logic [7:0]  input_timeslot,
    output logic [7:0]  output_timeslot,
    input  logic        engine_done,

    // working map
    output logic        map_enable,
    output logic        map_write,
    output logic [7:0]  map_addr,
    output logic [63:0] select_wmask,
    output logic [15:0] valid_wmask,
    input  logic [63:0] select_rdata,
    input  logic [15:0] valid_rdata,

    // bitmaps
    output logic        bitmap_write,
    output logic [5:0]  row_addr,
    output logic [5:0]  col_addr,
    output logic [63:0] bitmap_wdata,
    output logic [63:0] bitmap_wmask,

    // standby page
    output logic        standby,
    output logic        page_write,
    output logic [7:0]  page_slot,
    output logic [15:0] page_field_mask,
    output logic        rewrite_start,
    input  logic        rewrite_done,

    // commands
    input  logic        cmd_room,
    input  logic        cmd_empty,
    output logic        cmd_push,
    output logic [2:0]  cmd_opcode,
    output logic [3:0]  cmd_first_port,
    output logic [3:0]  cmd_second_port,
    output logic [7:0]  cmd_slot,
    output logic [7:0]  cmd_value,

    // page flip
    output logic        flip_request,
    output logic        flip_target,
    input  logic        flip_ack,
    input  logic        flip_echo,
    input  logic        fab_select,
    input  logic        fab_valid,
    input  logic [31:0] flip_timeout,

    // completion
    output logic        req_done_valid,
    output logic [5:0]  req_done_tag,
    output logic [2:0]  req_done_status,
    output logic [7:0]  req_done_slot,
    output logic [7:0]  req_done_alt,

    // registers
    output logic [31:0] status,
    output logic [31:0] requests,
    output logic [31:0] recolors,
    output logic [31:0] timeouts
);

    localparam int LAST_SLOT = 251;

    // Quiet cycles of the flip handshake before the select is trusted. After
    // a withdrawal, twelve covers a request too short to have reached the
    // returned request yet (eight) and four more with both levels low. After
    // a core reset the synchronizers start from 0 and need time to show the
    // fab side's real levels.
    localparam logic [3:0] RESET_QUIET    = 4'd15;
    localparam logic [3:0] WITHDRAW_QUIET = 4'd12;

    localparam logic [1:0] REQUEST_RESERVED = 2'b00;
    localparam logic [1:0] REQUEST_ADD      = 2'b01;
    localparam logic [1:0] REQUEST_DELETE   = 2'b10;

    localparam logic [2:0] STATUS_OK           = 3'd0;
    localparam logic [2:0] STATUS_NO_SLOT      = 3'd1;
    localparam logic [2:0] STATUS_NOT_FOUND    = 3'd2;
    localparam logic [2:0] STATUS_BAD_REQUEST  = 3'd3;
    localparam logic [2:0] STATUS_FLIP_TIMEOUT = 3'd4;

    localparam logic [2:0] OPCODE_CLEAR     = 3'b011;
    localparam logic [2:0] OPCODE_CLEAR_ALL = 3'b100;
    localparam logic [2:0] OPCODE_COMMIT    = 3'b101;

    localparam logic [7:0] NO_SLOT = 8'd255;

    typedef enum logic [3:0] {
        RESET_WAIT,
        INIT,
        INIT_DONE,
        IDLE,
        REWRITE,
        DECODE,
        SEARCH,
        ENGINE,
        DELETE_READ,
        DELETE_WRITE,
        COMMIT_DRAIN,
        COMMIT_SEND,
        COMMIT_FLIP,
        COMMIT_WITHDRAW,
        COMMIT_REWRITE
    } state_t;

    state_t      state;
    logic [31:0] request;
    logic [7:0]  init_slot;
    logic [3:0]  quiet;
    logic        handshake_idle;
    logic [1:0]  delete_wait;
    logic        delete_match;
    logic        valid_previous;
    logic        rewrite_pending;
    logic [31:0] watchdog;
    logic        commit_timed_out;
    logic        idle_seen;
    logic        flip_taken;

    logic        complete;
    logic [2:0]  complete_status;
    logic [7:0]  complete_slot;
    logic [7:0]  complete_alt;

    logic [1:0]  request_kind;
    logic [7:0]  request_slot;
    logic        add_out_of_range;
    logic        delete_out_of_range;
    logic [15:0] output_bit;
    logic        read_match;

    // ------------------------------------------------------------------------
    // Request fields
    // ------------------------------------------------------------------------

    assign request_kind    = request[31:30];
    assign input_port      = request[29:26];
    assign output_port     = request[25:22];
    assign input_timeslot  = request[21:14];
    assign output_timeslot = request[13:6];
    assign request_slot    = request[21:14];

    assign add_out_of_range    = input_timeslot > 8'(LAST_SLOT) || output_timeslot > 8'(LAST_SLOT);
    assign delete_out_of_range = request_slot > 8'(LAST_SLOT);

    assign output_bit = 16'b1 << output_port;

    assign handshake_idle = !flip_echo && !flip_ack;

    // ------------------------------------------------------------------------
    // Sequencing
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= RESET_WAIT;
            request          <= '0;
            init_slot        <= '0;
            quiet            <= '0;
            accept           <= 1'b0;
            standby          <= 1'b0;
            delete_wait      <= '0;
            flip_request     <= 1'b0;
            flip_target      <= 1'b0;
            watchdog         <= '0;
            commit_timed_out <= 1'b0;
            idle_seen        <= 1'b0;
        end else begin
            case (state)
                RESET_WAIT: begin
                    quiet <= handshake_idle ? quiet + 4'd1 : 4'd0;
                    if (handshake_idle && quiet == RESET_QUIET) begin
                        standby <= !fab_select;
                        state   <= INIT;
                    end
                end
                INIT: begin
                    init_slot <= init_slot + 8'd1;
                    if (init_slot == 8'd255) begin
                        state <= INIT_DONE;
                    end
                end
                INIT_DONE: begin
                    accept <= 1'b1;
                    state  <= IDLE;
                end
                IDLE: begin
                    if (rewrite_pending) begin
                        standby <= !fab_select;
                        state   <= REWRITE;
                    end else if (head_valid && cmd_room) begin
                        request <= head_word;
                        state   <= DECODE;
                    end
                end
                REWRITE: begin
                    if (rewrite_done) begin
                        state <= IDLE;
                    end
                end
                DECODE: begin
                    delete_wait <= '0;
                    case (request_kind)
                        REQUEST_RESERVED: begin
                            state <= IDLE;
                        end
                        REQUEST_ADD: begin
                            state <= add_out_of_range ? IDLE : SEARCH;
                        end
                        REQUEST_DELETE: begin
                            state <= delete_out_of_range ? IDLE : DELETE_READ;
                        end
                        default: begin
                            state <= COMMIT_DRAIN;
                        end
                    endcase
                end
                SEARCH: begin
                    if (search_done) begin
                        state <= (row_found && col_found) ? ENGINE : IDLE;
                    end
                end
                ENGINE: begin
                    if (engine_done) begin
                        state <= IDLE;
                    end
                end
                DELETE_READ: begin
                    delete_wait <= delete_wait + 2'd1;
                    if (delete_wait == 2'd2) begin
                        state <= DELETE_WRITE;
                    end
                end
                DELETE_WRITE: begin
                    state <= IDLE;
                end
                COMMIT_DRAIN: begin
                    if (cmd_empty) begin
                        state <= COMMIT_SEND;
                    end
                end
                COMMIT_SEND: begin
                    // Empty here means the COMMIT pushed in DRAIN was accepted.
                    if (cmd_empty) begin
                        flip_request     <= 1'b1;
                        flip_target      <= standby;
                        watchdog         <= flip_timeout;
                        commit_timed_out <= 1'b0;
                        idle_seen        <= 1'b0;
                        state            <= COMMIT_FLIP;
                    end
                end
                COMMIT_FLIP: begin
                    quiet     <= '0;
                    idle_seen <= idle_seen || handshake_idle;
                    if (flip_taken) begin
                        flip_request <= 1'b0;
                        standby      <= !flip_target;
                        state        <= COMMIT_REWRITE;
                    end else if (watchdog == '0) begin
                        flip_request     <= 1'b0;
                        commit_timed_out <= 1'b1;
                        state            <= COMMIT_WITHDRAW;
                    end else begin
                        watchdog <= watchdog - 32'd1;
                    end
                end
                COMMIT_WITHDRAW: begin
                    quiet <= handshake_idle ? quiet + 4'd1 : 4'd0;
                    if (handshake_idle && quiet == WITHDRAW_QUIET) begin
                        if (fab_select == flip_target) begin
                            standby <= !flip_target;
                            state   <= COMMIT_REWRITE;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end
                COMMIT_REWRITE: begin
                    if (rewrite_done) begin
                        state <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // An acknowledge counts only after the handshake was seen idle, since
    // the last flip's acknowledge can still be high if fab_clk is slow or
    // stopped.
    assign flip_taken = state == COMMIT_FLIP && idle_seen && flip_ack;

    assign pop = state == IDLE && !rewrite_pending && head_valid && cmd_room;

    assign search_start = state == DECODE && request_kind == REQUEST_ADD && !add_out_of_range;

    assign engine_start  = state == SEARCH && search_done && row_found && col_found;
    assign engine_direct = both_found;
    assign engine_slot_a = both_found ? both_slot : row_slot;
    assign engine_slot_b = col_slot;

    assign rewrite_start = (state == IDLE && rewrite_pending)
                        || flip_taken
                        || (state == COMMIT_WITHDRAW && handshake_idle && quiet == WITHDRAW_QUIET
                            && fab_select == flip_target);

    // Page-valid fall
    // A fab reset restarts the fab side on page 0, so the standby page is
    // chosen again from the synchronized select and rewritten before the
    // next request.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_previous  <= 1'b0;
            rewrite_pending <= 1'b0;
        end else begin
            valid_previous <= fab_valid;
            if (valid_previous && !fab_valid) begin
                rewrite_pending <= 1'b1;
            end else if (state == IDLE) begin
                rewrite_pending <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Delete check
    // ------------------------------------------------------------------------

    assign read_match = valid_rdata[output_port] && select_rdata[4*output_port +: 4] == input_port;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delete_match <= 1'b0;
        end else if (state == DELETE_READ && delete_wait == 2'd2) begin
            delete_match <= read_match;
        end
    end

    // ------------------------------------------------------------------------
    // Memory access
    // ------------------------------------------------------------------------

    // Working map, init clear and delete
    always_comb begin
        map_enable   = 1'b0;
        map_write    = 1'b0;
        map_addr     = request_slot;
        select_wmask = '1;
        valid_wmask  = '1;
        case (state)
            INIT: begin
                map_enable = 1'b1;
                map_write  = 1'b1;
                map_addr   = init_slot;
            end
            DECODE: begin
                map_enable = request_kind == REQUEST_DELETE && !delete_out_of_range;
            end
            DELETE_WRITE: begin
                map_enable = delete_match;
                map_write  = 1'b1;
                for (int k = 0; k < 16; k++) begin
                    select_wmask[4*k +: 4] = {4{output_bit[k]}};
                end
                valid_wmask = output_bit;
            end
            default: begin
            end
        endcase
    end

    // Bitmaps
    // Slots 252 to 255 start as used, so no search ever finds them.
    always_comb begin
        bitmap_write = 1'b0;
        row_addr     = {input_port, request_slot[7:6]};
        col_addr     = {output_port, request_slot[7:6]};
        bitmap_wdata = '0;
        bitmap_wmask = 64'b1 << request_slot[5:0];
        case (state)
            INIT: begin
                bitmap_write = init_slot[7:6] == 2'd0;
                row_addr     = init_slot[5:0];
                col_addr     = init_slot[5:0];
                bitmap_wdata = {{4{init_slot[1:0] == 2'd3}}, 60'd0};
                bitmap_wmask = '1;
            end
            DELETE_WRITE: begin
                bitmap_write = delete_match;
            end
            default: begin
            end
        endcase
    end

    // Standby page
    always_comb begin
        page_write      = 1'b0;
        page_slot       = request_slot;
        page_field_mask = output_bit;
        case (state)
            INIT: begin
                page_write      = 1'b1;
                page_slot       = init_slot;
                page_field_mask = '1;
            end
            DELETE_WRITE: begin
                page_write = delete_match;
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Commands
    // ------------------------------------------------------------------------

    always_comb begin
        cmd_push        = 1'b0;
        cmd_opcode      = OPCODE_CLEAR;
        cmd_first_port  = input_port;
        cmd_second_port = output_port;
        cmd_slot        = request_slot;
        cmd_value       = {7'd0, standby};
        case (state)
            INIT_DONE: begin
                cmd_push   = 1'b1;
                cmd_opcode = OPCODE_CLEAR_ALL;
            end
            DELETE_WRITE: begin
                cmd_push = delete_match;
            end
            COMMIT_DRAIN: begin
                cmd_push   = cmd_empty;
                cmd_opcode = OPCODE_COMMIT;
            end
            default: begin
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Completion
    // ------------------------------------------------------------------------

    always_comb begin
        complete        = 1'b0;
        complete_status = STATUS_OK;
        complete_slot   = '0;
        complete_alt    = NO_SLOT;
        case (state)
            DECODE: begin
                complete_status = STATUS_BAD_REQUEST;
                case (request_kind)
                    REQUEST_RESERVED: begin
                        complete = 1'b1;
                    end
                    REQUEST_ADD: begin
                        complete = add_out_of_range;
                    end
                    REQUEST_DELETE: begin
                        complete = delete_out_of_range;
                    end
                    default: begin
                    end
                endcase
            end
            SEARCH: begin
                complete        = search_done && !(row_found && col_found);
                complete_status = STATUS_NO_SLOT;
            end
            ENGINE: begin
                complete      = engine_done;
                complete_slot = engine_slot_a;
                complete_alt  = both_found ? NO_SLOT : col_slot;
            end
            DELETE_WRITE: begin
                complete        = 1'b1;
                complete_status = delete_match ? STATUS_OK : STATUS_NOT_FOUND;
                complete_slot   = delete_match ? request_slot : 8'd0;
            end
            COMMIT_WITHDRAW: begin
                complete        = handshake_idle && quiet == WITHDRAW_QUIET && fab_select != flip_target;
                complete_status = STATUS_FLIP_TIMEOUT;
                complete_slot   = {7'd0, fab_select};
            end
            COMMIT_REWRITE: begin
                complete        = rewrite_done;
                complete_status = commit_timed_out ? STATUS_FLIP_TIMEOUT : STATUS_OK;
                complete_slot   = {7'd0, !standby};
            end
            default: begin
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_done_valid  <= 1'b0;
            req_done_tag    <= '0;
            req_done_status <= '0;
            req_done_slot   <= '0;
            req_done_alt    <= '0;
        end else begin
            req_done_valid <= complete;
            if (complete) begin
                req_done_tag    <= request[5:0];
                req_done_status <= complete_status;
                req_done_slot   <= complete_slot;
                req_done_alt    <= complete_alt;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters and status
    // ------------------------------------------------------------------------

    // Counted from the registered completion, where only a recoloring add
    // has an alternate slot.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requests <= '0;
            recolors <= '0;
            timeouts <= '0;
        end else if (req_done_valid) begin
            requests <= requests + 32'd1;
            if (req_done_alt != NO_SLOT) begin
                recolors <= recolors + 32'd1;
            end
            if (req_done_status == STATUS_FLIP_TIMEOUT) begin
                timeouts <= timeouts + 32'd1;
            end
        end
    end

    assign status = {26'd0, !head_valid, 1'b0, flip_request, fab_valid, !standby, accept};

endmodule
