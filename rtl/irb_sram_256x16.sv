// ===========================================================================
// irb_sram_256x16.sv  Wrapper for the 256x16 single-port SRAM
// ===========================================================================

module irb_sram_256x16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [15:0] din,
    input  logic [15:0] bm,
    output logic [15:0] dout,
    input  logic        bist_mode,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_wdata,
    input  logic        bist_cmp,
    input  logic        bist_exp,
    // Single-port macros repeat the same March in both passes
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        bist_port_b,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        bist_ready,
    output logic        bist_err
);

    logic        macro_men;
    logic        macro_bist_men;
    logic        macro_bist_en;
    logic [15:0] macro_dout;

    irb_sram_port #(
        .WIDTH      (16),
        .DEPTH_LOG2 (8)
    ) u_port (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .men            (men),
        .ren            (ren),
        .din            (din),
        .dout           (dout),
        .bist_mode      (bist_mode),
        .bist_men       (bist_men),
        .bist_ren       (bist_ren),
        .bist_addr      (bist_addr),
        .bist_cmp       (bist_cmp),
        .bist_exp       (bist_exp),
        .bist_ready     (bist_ready),
        .bist_err       (bist_err),
        .macro_dout     (macro_dout),
        .macro_men      (macro_men),
        .macro_bist_men (macro_bist_men),
        .macro_bist_en  (macro_bist_en)
    );

    RM_IHPSG13_1P_256x16_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (macro_men),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[7:0]),
        .A_BIST_DIN  ({16{bist_wdata}}),
        .A_BIST_BM   ({16{1'b1}})
    );

endmodule
