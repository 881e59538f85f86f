// ----------------------------------------------------------------------------
// enable_rtl_bind.sv    Attaches the flip_now count to the RTL
// ----------------------------------------------------------------------------

bind isaba_xcs enable_flip_tally u_enable_flip_tally (
    .fab_clk     (fab_clk),
    .fab_reset_n (fab_rst_sync_n),
    .flip_now    (u_page_flip.flip_now)
);
