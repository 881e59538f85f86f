// ----------------------------------------------------------------------------
// isaba_xcs.sv    Middle-stage slot scheduler, block top
// ----------------------------------------------------------------------------

module isaba_xcs #(
    parameter int REQ_QUEUE_DEPTH = 48
) (
    // clocks and resets
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fab_clk,
    input  logic        fab_rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // request link
    input  logic        req_valid,
    output logic        req_ready,
    input  logic [31:0] req_data,

    // completion
    output logic        req_done_valid,
    output logic [5:0]  req_done_tag,
    output logic [2:0]  req_done_status,
    output logic [7:0]  req_done_slot,
    output logic [7:0]  req_done_alt,

    // command link
    output logic        cmd_valid,
    input  logic        cmd_ready,
    output logic [31:0] cmd_data,

    // fabric
    input  logic [7:0]  fab_slot,
    input  logic        fab_mfp,
    output logic [95:0] fab_map,
    output logic        fab_page,

    // configuration ring
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // test
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Declarations
    // ------------------------------------------------------------------------

    logic        core_rst_sync_n;
    logic        fab_rst_sync_n;
    logic        ring_rst_sync_n;
    logic        core_hold;

    logic        queue_accept;
    logic        queue_pop;
    logic        head_valid;
    logic [31:0] head_word;

    logic        search_start;
    logic [3:0]  input_port;
    logic [3:0]  output_port;
    logic        search_done;
    logic        both_found;
    logic [7:0]  both_slot;
    logic        row_found;
    logic [7:0]  row_slot;
    logic        col_found;
    logic [7:0]  col_slot;
    logic        search_read;
    logic [5:0]  search_row_addr;
    logic [5:0]  search_col_addr;

    logic        engine_start;
    logic        engine_direct;
    logic [7:0]  engine_slot_a;
    logic [7:0]  engine_slot_b;
    logic [7:0]  input_timeslot;
    logic [7:0]  output_timeslot;
    logic        engine_done;

    logic        engine_map_enable;
    logic        engine_map_write;
    logic [7:0]  engine_map_addr;
    logic [63:0] engine_select_wdata;
    logic [63:0] engine_select_wmask;
    logic [15:0] engine_valid_wdata;
    logic [15:0] engine_valid_wmask;
    logic        engine_row_write;
    logic [5:0]  engine_row_addr;
    logic [63:0] engine_row_wdata;
    logic [63:0] engine_row_wmask;
    logic        engine_col_write;
    logic [5:0]  engine_col_addr;
    logic [63:0] engine_col_wdata;
    logic [63:0] engine_col_wmask;
    logic        engine_page_write;
    logic [7:0]  engine_page_slot;
    logic [15:0] engine_page_field_mask;
    logic [15:0] engine_page_valid;
    logic [63:0] engine_page_select;
    logic        engine_cmd_push;
    logic [2:0]  engine_cmd_opcode;
    logic        engine_cmd_high_flag;
    logic        engine_cmd_low_flag;
    logic [3:0]  engine_cmd_first_port;
    logic [3:0]  engine_cmd_second_port;
    logic [7:0]  engine_cmd_slot;
    logic [7:0]  engine_cmd_value;

    logic        control_map_enable;
    logic        control_map_write;
    logic [7:0]  control_map_addr;
    logic [63:0] control_select_wmask;
    logic [15:0] control_valid_wmask;
    logic        control_bitmap_write;
    logic [5:0]  control_row_addr;
    logic [5:0]  control_col_addr;
    logic [63:0] control_bitmap_wdata;
    logic [63:0] control_bitmap_wmask;
    logic        control_page_write;
    logic [7:0]  control_page_slot;
    logic [15:0] control_page_field_mask;
    logic        control_cmd_push;
    logic [2:0]  control_cmd_opcode;
    logic [3:0]  control_cmd_first_port;
    logic [3:0]  control_cmd_second_port;
    logic [7:0]  control_cmd_slot;
    logic [7:0]  control_cmd_value;

    logic        standby;
    logic        rewrite_start;
    logic        rewrite_done;
    logic        rewrite_map_read;
    logic [7:0]  rewrite_map_addr;
    logic        page_write;
    logic [7:0]  page_slot;
    logic [15:0] page_field_mask;
    logic [15:0] page_valid;
    logic [63:0] page_select;
    logic        page0_write;
    logic        page1_write;
    logic [7:0]  page_write_addr;
    logic [95:0] page_write_data;
    logic [95:0] page_write_mask;

    logic        cmd_room;
    logic        cmd_empty;
    logic        cmd_push;
    logic [2:0]  cmd_opcode;
    logic        cmd_high_flag;
    logic        cmd_low_flag;
    logic [3:0]  cmd_first_port;
    logic [3:0]  cmd_second_port;
    logic [7:0]  cmd_slot;
    logic [7:0]  cmd_value;

    logic        map_enable;
    logic        map_write;
    logic [7:0]  map_addr;
    logic [63:0] select_wdata;
    logic [63:0] select_wmask;
    logic [15:0] valid_wdata;
    logic [15:0] valid_wmask;
    logic [63:0] select_rdata;
    logic [15:0] valid_rdata;

    logic        row_enable;
    logic        row_write;
    logic [5:0]  row_addr;
    logic [63:0] row_wdata;
    logic [63:0] row_wmask;
    logic [63:0] row_rdata;
    logic        col_enable;
    logic        col_write;
    logic [5:0]  col_addr;
    logic [63:0] col_wdata;
    logic [63:0] col_wmask;
    logic [63:0] col_rdata;

    logic        flip_request;
    logic        flip_target;
    logic        flip_ack;
    logic        flip_echo;
    logic        fab_select;
    logic        fab_valid;
    logic        fab_multiframe;
    logic        fab_page_select;
    logic        fab_page_valid;
    logic [7:0]  fab_read_addr;
    logic [95:0] page0_read_data;
    logic [95:0] page1_read_data;
    logic        fab_parity_error;

    logic [31:0] core_flip_timeout;
    logic [31:0] core_status;
    logic [31:0] core_requests;
    logic [31:0] core_recolors;
    logic [31:0] core_timeouts;
    logic [31:0] ring_flip_timeout;
    logic [31:0] ring_status;
    logic [31:0] ring_requests;
    logic [31:0] ring_recolors;
    logic [31:0] ring_timeouts;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (core_rst_sync_n)
    );

    reset_sync u_fab_reset (
        .clk       (fab_clk),
        .rst_n_in  (fab_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (fab_rst_sync_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .scan_mode (scan_mode),
        .rst_n_out (ring_rst_sync_n)
    );

    // Macro strobe hold
    // The wrappers clear their strobes synchronously from this flop, so the
    // reset never reaches a macro pin between clock edges.
    always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
        if (!core_rst_sync_n) begin
            core_hold <= 1'b1;
        end else begin
            core_hold <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Request path
    // ------------------------------------------------------------------------

    req_queue #(
        .REQ_QUEUE_DEPTH (REQ_QUEUE_DEPTH)
    ) u_req_queue (
        .clk        (core_clk),
        .rst_n      (core_rst_sync_n),
        .scan_en    (scan_en),
        .accept     (queue_accept),
        .req_valid  (req_valid),
        .req_ready  (req_ready),
        .req_data   (req_data),
        .pop        (queue_pop),
        .head_valid (head_valid),
        .head_word  (head_word)
    );

    sched_ctrl u_sched_ctrl (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .accept          (queue_accept),
        .pop             (queue_pop),
        .head_valid      (head_valid),
        .head_word       (head_word),
        .search_start    (search_start),
        .input_port      (input_port),
        .output_port     (output_port),
        .search_done     (search_done),
        .both_found      (both_found),
        .both_slot       (both_slot),
        .row_found       (row_found),
        .row_slot        (row_slot),
        .col_found       (col_found),
        .col_slot        (col_slot),
        .engine_start    (engine_start),
        .engine_direct   (engine_direct),
        .engine_slot_a   (engine_slot_a),
        .engine_slot_b   (engine_slot_b),
        .input_timeslot  (input_timeslot),
        .output_timeslot (output_timeslot),
        .engine_done     (engine_done),
        .map_enable      (control_map_enable),
        .map_write       (control_map_write),
        .map_addr        (control_map_addr),
        .select_wmask    (control_select_wmask),
        .valid_wmask     (control_valid_wmask),
        .select_rdata    (select_rdata),
        .valid_rdata     (valid_rdata),
        .bitmap_write    (control_bitmap_write),
        .row_addr        (control_row_addr),
        .col_addr        (control_col_addr),
        .bitmap_wdata    (control_bitmap_wdata),
        .bitmap_wmask    (control_bitmap_wmask),
        .standby         (standby),
        .page_write      (control_page_write),
        .page_slot       (control_page_slot),
        .page_field_mask (control_page_field_mask),
        .rewrite_start   (rewrite_start),
        .rewrite_done    (rewrite_done),
        .cmd_room        (cmd_room),
        .cmd_empty       (cmd_empty),
        .cmd_push        (control_cmd_push),
        .cmd_opcode      (control_cmd_opcode),
        .cmd_first_port  (control_cmd_first_port),
        .cmd_second_port (control_cmd_second_port),
        .cmd_slot        (control_cmd_slot),
        .cmd_value       (control_cmd_value),
        .flip_request    (flip_request),
        .flip_target     (flip_target),
        .flip_ack        (flip_ack),
        .flip_echo       (flip_echo),
        .fab_select      (fab_select),
        .fab_valid       (fab_valid),
        .flip_timeout    (core_flip_timeout),
        .req_done_valid  (req_done_valid),
        .req_done_tag    (req_done_tag),
        .req_done_status (req_done_status),
        .req_done_slot   (req_done_slot),
        .req_done_alt    (req_done_alt),
        .status          (core_status),
        .requests        (core_requests),
        .recolors        (core_recolors),
        .timeouts        (core_timeouts)
    );

    slot_search u_slot_search (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .start       (search_start),
        .input_port  (input_port),
        .output_port (output_port),
        .bitmap_read (search_read),
        .row_addr    (search_row_addr),
        .col_addr    (search_col_addr),
        .row_rdata   (row_rdata),
        .col_rdata   (col_rdata),
        .done        (search_done),
        .both_found  (both_found),
        .both_slot   (both_slot),
        .row_found   (row_found),
        .row_slot    (row_slot),
        .col_found   (col_found),
        .col_slot    (col_slot)
    );

    recolor_engine u_recolor_engine (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .start           (engine_start),
        .direct          (engine_direct),
        .input_port      (input_port),
        .output_port     (output_port),
        .slot_a          (engine_slot_a),
        .slot_b          (engine_slot_b),
        .input_timeslot  (input_timeslot),
        .output_timeslot (output_timeslot),
        .done            (engine_done),
        .map_enable      (engine_map_enable),
        .map_write       (engine_map_write),
        .map_addr        (engine_map_addr),
        .select_wdata    (engine_select_wdata),
        .select_wmask    (engine_select_wmask),
        .valid_wdata     (engine_valid_wdata),
        .valid_wmask     (engine_valid_wmask),
        .select_rdata    (select_rdata),
        .valid_rdata     (valid_rdata),
        .row_write       (engine_row_write),
        .row_addr        (engine_row_addr),
        .row_wdata       (engine_row_wdata),
        .row_wmask       (engine_row_wmask),
        .col_write       (engine_col_write),
        .col_addr        (engine_col_addr),
        .col_wdata       (engine_col_wdata),
        .col_wmask       (engine_col_wmask),
        .page_write      (engine_page_write),
        .page_slot       (engine_page_slot),
        .page_field_mask (engine_page_field_mask),
        .page_valid      (engine_page_valid),
        .page_select     (engine_page_select),
        .cmd_push        (engine_cmd_push),
        .cmd_opcode      (engine_cmd_opcode),
        .cmd_high_flag   (engine_cmd_high_flag),
        .cmd_low_flag    (engine_cmd_low_flag),
        .cmd_first_port  (engine_cmd_first_port),
        .cmd_second_port (engine_cmd_second_port),
        .cmd_slot        (engine_cmd_slot),
        .cmd_value       (engine_cmd_value)
    );

    // ------------------------------------------------------------------------
    // Memory requests
    // ------------------------------------------------------------------------

    // Only one unit asks at a time, because sched_ctrl runs them in turn.
    always_comb begin
        if (engine_map_enable) begin
            map_enable   = 1'b1;
            map_write    = engine_map_write;
            map_addr     = engine_map_addr;
            select_wdata = engine_select_wdata;
            select_wmask = engine_select_wmask;
            valid_wdata  = engine_valid_wdata;
            valid_wmask  = engine_valid_wmask;
        end else if (rewrite_map_read) begin
            map_enable   = 1'b1;
            map_write    = 1'b0;
            map_addr     = rewrite_map_addr;
            select_wdata = '0;
            select_wmask = '1;
            valid_wdata  = '0;
            valid_wmask  = '1;
        end else begin
            map_enable   = control_map_enable;
            map_write    = control_map_write;
            map_addr     = control_map_addr;
            select_wdata = '0;
            select_wmask = control_select_wmask;
            valid_wdata  = '0;
            valid_wmask  = control_valid_wmask;
        end
    end

    always_comb begin
        if (search_read) begin
            row_enable = 1'b1;
            row_write  = 1'b0;
            row_addr   = search_row_addr;
            row_wdata  = '0;
            row_wmask  = '1;
        end else if (engine_row_write) begin
            row_enable = 1'b1;
            row_write  = 1'b1;
            row_addr   = engine_row_addr;
            row_wdata  = engine_row_wdata;
            row_wmask  = engine_row_wmask;
        end else begin
            row_enable = control_bitmap_write;
            row_write  = 1'b1;
            row_addr   = control_row_addr;
            row_wdata  = control_bitmap_wdata;
            row_wmask  = control_bitmap_wmask;
        end
    end

    always_comb begin
        if (search_read) begin
            col_enable = 1'b1;
            col_write  = 1'b0;
            col_addr   = search_col_addr;
            col_wdata  = '0;
            col_wmask  = '1;
        end else if (engine_col_write) begin
            col_enable = 1'b1;
            col_write  = 1'b1;
            col_addr   = engine_col_addr;
            col_wdata  = engine_col_wdata;
            col_wmask  = engine_col_wmask;
        end else begin
            col_enable = control_bitmap_write;
            col_write  = 1'b1;
            col_addr   = control_col_addr;
            col_wdata  = control_bitmap_wdata;
            col_wmask  = control_bitmap_wmask;
        end
    end

    always_comb begin
        if (engine_page_write) begin
            page_write      = 1'b1;
            page_slot       = engine_page_slot;
            page_field_mask = engine_page_field_mask;
            page_valid      = engine_page_valid;
            page_select     = engine_page_select;
        end else begin
            page_write      = control_page_write;
            page_slot       = control_page_slot;
            page_field_mask = control_page_field_mask;
            page_valid      = '0;
            page_select     = '0;
        end
    end

    always_comb begin
        if (engine_cmd_push) begin
            cmd_push        = 1'b1;
            cmd_opcode      = engine_cmd_opcode;
            cmd_high_flag   = engine_cmd_high_flag;
            cmd_low_flag    = engine_cmd_low_flag;
            cmd_first_port  = engine_cmd_first_port;
            cmd_second_port = engine_cmd_second_port;
            cmd_slot        = engine_cmd_slot;
            cmd_value       = engine_cmd_value;
        end else begin
            cmd_push        = control_cmd_push;
            cmd_opcode      = control_cmd_opcode;
            cmd_high_flag   = 1'b0;
            cmd_low_flag    = 1'b0;
            cmd_first_port  = control_cmd_first_port;
            cmd_second_port = control_cmd_second_port;
            cmd_slot        = control_cmd_slot;
            cmd_value       = control_cmd_value;
        end
    end

    // ------------------------------------------------------------------------
    // Working macros
    // ------------------------------------------------------------------------

    sram_1p_256x64 u_map_sel (
        .clk    (core_clk),
        .hold   (core_hold),
        .enable (map_enable),
        .write  (map_write),
        .addr   (map_addr),
        .wdata  (select_wdata),
        .wmask  (select_wmask),
        .rdata  (select_rdata)
    );

    sram_1p_256x16 u_map_vld (
        .clk    (core_clk),
        .hold   (core_hold),
        .enable (map_enable),
        .write  (map_write),
        .addr   (map_addr),
        .wdata  (valid_wdata),
        .wmask  (valid_wmask),
        .rdata  (valid_rdata)
    );

    sram_1p_64x64 u_row_map (
        .clk    (core_clk),
        .hold   (core_hold),
        .enable (row_enable),
        .write  (row_write),
        .addr   (row_addr),
        .wdata  (row_wdata),
        .wmask  (row_wmask),
        .rdata  (row_rdata)
    );

    sram_1p_64x64 u_col_map (
        .clk    (core_clk),
        .hold   (core_hold),
        .enable (col_enable),
        .write  (col_write),
        .addr   (col_addr),
        .wdata  (col_wdata),
        .wmask  (col_wmask),
        .rdata  (col_rdata)
    );

    // ------------------------------------------------------------------------
    // Standby page writes and commands
    // ------------------------------------------------------------------------

    page_writer u_page_writer (
        .clk           (core_clk),
        .rst_n         (core_rst_sync_n),
        .standby       (standby),
        .write         (page_write),
        .slot          (page_slot),
        .field_mask    (page_field_mask),
        .valid         (page_valid),
        .select        (page_select),
        .rewrite_start (rewrite_start),
        .rewrite_done  (rewrite_done),
        .map_read      (rewrite_map_read),
        .map_addr      (rewrite_map_addr),
        .select_rdata  (select_rdata),
        .valid_rdata   (valid_rdata),
        .page0_write   (page0_write),
        .page1_write   (page1_write),
        .page_addr     (page_write_addr),
        .page_data     (page_write_data),
        .page_mask     (page_write_mask)
    );

    cmd_gen u_cmd_gen (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .push        (cmd_push),
        .opcode      (cmd_opcode),
        .high_flag   (cmd_high_flag),
        .low_flag    (cmd_low_flag),
        .first_port  (cmd_first_port),
        .second_port (cmd_second_port),
        .slot        (cmd_slot),
        .value       (cmd_value),
        .room        (cmd_room),
        .empty       (cmd_empty),
        .cmd_valid   (cmd_valid),
        .cmd_ready   (cmd_ready),
        .cmd_data    (cmd_data)
    );

    // ------------------------------------------------------------------------
    // Page macros
    // ------------------------------------------------------------------------

    sram_2p_256x32 u_page0_0 (
        .write_clk    (core_clk),
        .write_hold   (core_hold),
        .write_enable (page0_write),
        .write_addr   (page_write_addr),
        .write_data   (page_write_data[31:0]),
        .write_mask   (page_write_mask[31:0]),
        .read_clk     (fab_clk),
        .read_addr    (fab_read_addr),
        .read_data    (page0_read_data[31:0])
    );

    sram_2p_256x32 u_page0_1 (
        .write_clk    (core_clk),
        .write_hold   (core_hold),
        .write_enable (page0_write),
        .write_addr   (page_write_addr),
        .write_data   (page_write_data[63:32]),
        .write_mask   (page_write_mask[63:32]),
        .read_clk     (fab_clk),
        .read_addr    (fab_read_addr),
        .read_data    (page0_read_data[63:32])
    );

    sram_2p_256x32 u_page0_2 (
        .write_clk    (core_clk),
        .write_hold   (core_hold),
        .write_enable (page0_write),
        .write_addr   (page_write_addr),
        .write_data   (page_write_data[95:64]),
        .write_mask   (page_write_mask[95:64]),
        .read_clk     (fab_clk),
        .read_addr    (fab_read_addr),
        .read_data    (page0_read_data[95:64])
    );

    sram_2p_256x32 u_page1_0 (
        .write_clk    (core_clk),
        .write_hold   (core_hold),
        .write_enable (page1_write),
        .write_addr   (page_write_addr),
        .write_data   (page_write_data[31:0]),
        .write_mask   (page_write_mask[31:0]),
        .read_clk     (fab_clk),
        .read_addr    (fab_read_addr),
        .read_data    (page1_read_data[31:0])
    );

    sram_2p_256x32 u_page1_1 (
        .write_clk    (core_clk),
        .write_hold   (core_hold),
        .write_enable (page1_write),
        .write_addr   (page_write_addr),
        .write_data   (page_write_data[63:32]),
        .write_mask   (page_write_mask[63:32]),
        .read_clk     (fab_clk),
        .read_addr    (fab_read_addr),
        .read_data    (page1_read_data[63:32])
    );

    sram_2p_256x32 u_page1_2 (
        .write_clk    (core_clk),
        .write_hold   (core_hold),
        .write_enable (page1_write),
        .write_addr   (page_write_addr),
        .write_data   (page_write_data[95:64]),
        .write_mask   (page_write_mask[95:64]),
        .read_clk     (fab_clk),
        .read_addr    (fab_read_addr),
        .read_data    (page1_read_data[95:64])
    );

    // ------------------------------------------------------------------------
    // Fabric side and flip
    // ------------------------------------------------------------------------

    fabric_read u_fabric_read (
        .clk          (fab_clk),
        .rst_n        (fab_rst_sync_n),
        .fab_slot     (fab_slot),
        .fab_mfp      (fab_mfp),
        .read_addr    (fab_read_addr),
        .multiframe   (fab_multiframe),
        .page_select  (fab_page_select),
        .page_valid   (fab_page_valid),
        .page0_data   (page0_read_data),
        .page1_data   (page1_read_data),
        .fab_map      (fab_map),
        .fab_page     (fab_page),
        .parity_error (fab_parity_error)
    );

    page_flip u_page_flip (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_sync_n),
        .flip_request (flip_request),
        .flip_target  (flip_target),
        .flip_ack     (flip_ack),
        .flip_echo    (flip_echo),
        .fab_select   (fab_select),
        .fab_valid    (fab_valid),
        .fab_clk      (fab_clk),
        .fab_rst_n    (fab_rst_sync_n),
        .multiframe   (fab_multiframe),
        .page_select  (fab_page_select),
        .page_valid   (fab_page_valid)
    );

    // ------------------------------------------------------------------------
    // Configuration ring
    // ------------------------------------------------------------------------

    ring_node u_ring_node (
        .clk          (ring_clk),
        .rst_n        (ring_rst_sync_n),
        .in_data      (ring_in_data),
        .in_frame     (ring_in_frame),
        .out_data     (ring_out_data),
        .out_frame    (ring_out_frame),
        .flip_timeout (ring_flip_timeout),
        .status       (ring_status),
        .requests     (ring_requests),
        .recolors     (ring_recolors),
        .timeouts     (ring_timeouts)
    );

    cfg_sync u_cfg_sync (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_sync_n),
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_sync_n),
        .fab_clk           (fab_clk),
        .fab_rst_n         (fab_rst_sync_n),
        .ring_flip_timeout (ring_flip_timeout),
        .core_flip_timeout (core_flip_timeout),
        .core_status       (core_status),
        .core_requests     (core_requests),
        .core_recolors     (core_recolors),
        .core_timeouts     (core_timeouts),
        .fab_parity_error  (fab_parity_error),
        .ring_status       (ring_status),
        .ring_requests     (ring_requests),
        .ring_recolors     (ring_recolors),
        .ring_timeouts     (ring_timeouts)
    );

    // Scan chains are stitched after placement
    assign scan_out = '0;

endmodule
