// ----------------------------------------------------------------------------
// enable_gate_bind.sv    Attaches the compact enable monitor to a netlist
// ----------------------------------------------------------------------------

// The netlist keeps the macro instances, flip_due and the reset
// synchronizer's flops under their RTL paths as escaped flat names. With
// scan_mode held at 0 the block's fab reset is the second stage of that
// synchronizer.
bind isaba_xcs enable_monitor u_enable_monitor (
    .fab_clk         (fab_clk),
    .fab_reset_n     (\u_fab_reset.second_stage ),
    .fab_reset_pin_n (fab_rst_n),
    .flip_due        (\u_page_flip.flip_due ),
    .macro_enable    ({\u_page_2.u_macro .B_MEN, \u_page_1.u_macro .B_MEN, \u_page_0.u_macro .B_MEN}),
    .macro_read      ({\u_page_2.u_macro .B_REN, \u_page_1.u_macro .B_REN, \u_page_0.u_macro .B_REN}),
    .macro_page      ({\u_page_2.u_macro .B_ADDR [8], \u_page_1.u_macro .B_ADDR [8], \u_page_0.u_macro .B_ADDR [8]})
);
