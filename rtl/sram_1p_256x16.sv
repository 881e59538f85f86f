// ----------------------------------------------------------------------------
// sram_1p_256x16.sv    Single-port 256x16 macro with registered inputs
// ----------------------------------------------------------------------------

module sram_1p_256x16 (
    input  logic        clk,
    input  logic        hold,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  addr,
    input  logic [15:0] wdata,
    input  logic [15:0] wmask,
    output logic [15:0] rdata
);

    logic        macro_enable;
    logic        macro_write;
    logic        macro_read;
    logic [7:0]  macro_addr;
    logic [15:0] macro_wdata;
    logic [15:0] macro_wmask;
    logic [15:0] macro_rdata;

    // Macro inputs
    // These flip-flops have no asynchronous reset, so a reset assertion
    // cannot change a macro pin between clock edges. hold clears the
    // strobes at the next edge instead.
    always_ff @(posedge clk) begin
        macro_enable <= enable & ~hold;
        macro_write  <= enable & write & ~hold;
        macro_read   <= enable & ~write & ~hold;
        macro_addr   <= addr;
        macro_wdata  <= wdata;
        macro_wmask  <= wmask;
    end

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (macro_enable),
        .A_WEN       (macro_write),
        .A_REN       (macro_read),
        .A_ADDR      (macro_addr),
        .A_DIN       (macro_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_rdata),
        .A_BM        (macro_wmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (16'd0),
        .A_BIST_BM   (16'd0)
    );

    // Read capture at the macro pins
    always_ff @(posedge clk) begin
        rdata <= macro_rdata;
    end

endmodule
