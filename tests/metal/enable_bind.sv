// ----------------------------------------------------------------------------
// enable_bind.sv    Attaches the enable monitor to the RTL
// ----------------------------------------------------------------------------

bind isaba_xcs enable_monitor u_enable_monitor (
    .fab_clk         (fab_clk),
    .fab_reset_n     (fab_rst_sync_n),
    .fab_reset_pin_n (fab_rst_n),
    .macro_enable    ({u_page1_2.u_macro.B_MEN, u_page1_1.u_macro.B_MEN, u_page1_0.u_macro.B_MEN,
                       u_page0_2.u_macro.B_MEN, u_page0_1.u_macro.B_MEN, u_page0_0.u_macro.B_MEN}),
    .macro_read      ({u_page1_2.u_macro.B_REN, u_page1_1.u_macro.B_REN, u_page1_0.u_macro.B_REN,
                       u_page0_2.u_macro.B_REN, u_page0_1.u_macro.B_REN, u_page0_0.u_macro.B_REN})
);
