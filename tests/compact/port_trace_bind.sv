// ----------------------------------------------------------------------------
// port_trace_bind.sv    Attaches the port traces to isaba_xcs
// ----------------------------------------------------------------------------

bind isaba_xcs port_trace u_port_trace (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .ring_clk        (ring_clk),
    .req_ready       (req_ready),
    .req_done_valid  (req_done_valid),
    .req_done_tag    (req_done_tag),
    .req_done_status (req_done_status),
    .req_done_slot   (req_done_slot),
    .req_done_alt    (req_done_alt),
    .cmd_valid       (cmd_valid),
    .cmd_data        (cmd_data),
    .fab_map         (fab_map),
    .fab_page        (fab_page),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_out        (scan_out)
);

bind isaba_xcs input_trace u_input_trace (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .fab_rst_n     (fab_rst_n),
    .ring_rst_n    (ring_rst_n),
    .req_valid     (req_valid),
    .req_data      (req_data),
    .cmd_ready     (cmd_ready),
    .fab_slot      (fab_slot),
    .fab_mfp       (fab_mfp),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in)
);
