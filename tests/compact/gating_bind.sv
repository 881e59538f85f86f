// ----------------------------------------------------------------------------
// gating_bind.sv    Attaches the compact gating monitor to the block top
// ----------------------------------------------------------------------------

bind isaba_xcs gating_monitor u_gating_monitor (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_sync_n),

    .sram_address_clk  ({u_col_map.u_address_gate.gated_clk, u_row_map.u_address_gate.gated_clk,
                         u_map_vld.u_address_gate.gated_clk, u_map_sel.u_address_gate.gated_clk}),
    .sram_data_clk     ({u_col_map.u_data_gate.gated_clk, u_row_map.u_data_gate.gated_clk,
                         u_map_vld.u_data_gate.gated_clk, u_map_sel.u_data_gate.gated_clk}),
    .sram_capture_clk  ({u_col_map.u_capture_gate.gated_clk, u_row_map.u_capture_gate.gated_clk,
                         u_map_vld.u_capture_gate.gated_clk, u_map_sel.u_capture_gate.gated_clk}),
    .sram_enable       ({u_col_map.u_macro.A_MEN, u_row_map.u_macro.A_MEN,
                         u_map_vld.u_macro.A_MEN, u_map_sel.u_macro.A_MEN}),
    .sram_write        ({u_col_map.u_macro.A_WEN, u_row_map.u_macro.A_WEN,
                         u_map_vld.u_macro.A_WEN, u_map_sel.u_macro.A_WEN}),
    .sram_read         ({u_col_map.u_macro.A_REN, u_row_map.u_macro.A_REN,
                         u_map_vld.u_macro.A_REN, u_map_sel.u_macro.A_REN}),

    .page_write_clk    ({u_page_2.u_write_gate.gated_clk, u_page_1.u_write_gate.gated_clk,
                         u_page_0.u_write_gate.gated_clk}),
    .page_write_strobe ({u_page_2.u_macro.A_MEN, u_page_1.u_macro.A_MEN, u_page_0.u_macro.A_MEN}),

    .control_clk       ({u_sched_ctrl.u_counter_gate.gated_clk, u_sched_ctrl.u_done_gate.gated_clk,
                         u_sched_ctrl.u_watchdog_gate.gated_clk, u_sched_ctrl.u_request_gate.gated_clk}),
    .control_state     (u_sched_ctrl.state),
    .done_valid        (req_done_valid),

    .page_read         ({u_page_2.u_macro.B_MEN & u_page_2.u_macro.B_REN,
                         u_page_1.u_macro.B_MEN & u_page_1.u_macro.B_REN,
                         u_page_0.u_macro.B_MEN & u_page_0.u_macro.B_REN}),
    .page_read_addr    ({u_page_2.u_macro.B_ADDR, u_page_1.u_macro.B_ADDR, u_page_0.u_macro.B_ADDR}),
    .page_valid        (fab_page_valid),
    .page_select       (fab_page_select),
    .flip_ack          (u_page_flip.ack),

    .bench_errors      ($root.tb_isaba_xcs.errors)
);
