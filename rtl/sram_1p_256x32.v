// ---------------------------------------------------------------------------
// sram_1p_256x32.v : single-port 256x32 SRAM with gated clock
// ---------------------------------------------------------------------------

module sram_1p_256x32 (
    input  wire        clk,
    input  wire        clk_en,
    input  wire        test_en,

    input  wire        a_men,
    input  wire        a_wen,
    input  wire        a_ren,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_din,
    output wire [31:0] a_dout
);

    wire gclk;

    clock_gate u_cg (
        .clk         (clk),
        .enable      (clk_en),
        .test_enable (test_en),
        .gated_clk   (gclk)
    );

    // DLY tied high, BIST port idle
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
        .A_CLK       (gclk),
        .A_MEN       (a_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({32{1'b0}}),
        .A_BIST_BM   ({32{1'b0}})
    );

endmodule
