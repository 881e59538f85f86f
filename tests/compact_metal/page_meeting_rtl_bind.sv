// ----------------------------------------------------------------------------
// page_meeting_rtl_bind.sv    Attaches the meeting monitor to the RTL
// ----------------------------------------------------------------------------

bind isaba_xcs page_meeting_monitor u_page_meeting (
    .a_clk    ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_CLK_MUX}),
    .a_enable ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_MEN_MUX}),
    .a_write  ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_WEN_MUX}),
    .a_addr   ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.A_ADDR_MUX}),
    .b_clk    ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_CLK_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_CLK_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_CLK_MUX}),
    .b_enable ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_MEN_MUX}),
    .b_read   ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_REN_MUX}),
    .b_addr   ({u_page_2.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX,
                u_page_1.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX,
                u_page_0.u_macro.i_SRAM_2P_behavioral_bm_bist.B_ADDR_MUX})
);
