// ----------------------------------------------------------------------------
// sram_2p_256x32.sv    Page macro, core-clock write, fab-clock read
// ----------------------------------------------------------------------------

module sram_2p_256x32 (
    input  logic        write_clk,
    input  logic        write_hold,
    input  logic        write_enable,
    input  logic [7:0]  write_addr,
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,
    input  logic        read_clk,
    input  logic [7:0]  read_addr,
    output logic [31:0] read_data
);

    logic        macro_write;
    logic [7:0]  macro_addr;
    logic [31:0] macro_wdata;
    logic [31:0] macro_wmask;

    // Write port inputs
    // No asynchronous reset here, so the page survives a reset of either
    // domain. write_hold clears the strobe at the next edge instead.
    always_ff @(posedge write_clk) begin
        macro_write <= write_enable & ~write_hold;
        macro_addr  <= write_addr;
        macro_wdata <= write_data;
        macro_wmask <= write_mask;
    end

    // Port B is read on every fab clock and never written
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (write_clk),
        .A_MEN       (macro_write),
        .A_WEN       (macro_write),
        .A_REN       (1'b0),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BM        (macro_wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (read_clk),
        .B_MEN       (1'b1),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (read_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (read_data),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

endmodule
