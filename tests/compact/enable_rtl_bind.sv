// ----------------------------------------------------------------------------
// enable_rtl_bind.sv    Attaches the compact enable monitor to the RTL
// ----------------------------------------------------------------------------

bind isaba_xcs enable_monitor u_enable_monitor (
    .fab_clk         (fab_clk),
    .fab_reset_n     (fab_rst_sync_n),
    .fab_reset_pin_n (fab_rst_n),
    .flip_due        (u_page_flip.flip_due),
    .macro_enable    ({u_page_2.u_macro.B_MEN, u_page_1.u_macro.B_MEN, u_page_0.u_macro.B_MEN}),
    .macro_read      ({u_page_2.u_macro.B_REN, u_page_1.u_macro.B_REN, u_page_0.u_macro.B_REN}),
    .macro_page      ({u_page_2.u_macro.B_ADDR[8], u_page_1.u_macro.B_ADDR[8], u_page_0.u_macro.B_ADDR[8]})
);
