// ----------------------------------------------------------------------------
// isaba_xcs.sv    Middle-stage slot scheduler, block top
// ----------------------------------------------------------------------------

module isaba_xcs #(
    parameter int REQ_QUEUE_DEPTH = 32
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

endmodule
