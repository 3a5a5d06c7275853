// ===========================================================================
// irb_sram_512x32.sv  Wrapper for the 512x32 single-port SRAM
// ===========================================================================

module irb_sram_512x32 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [8:0]  addr,
    input  logic [31:0] din,
    input  logic [31:0] bm,
    output logic [31:0] dout,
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

    logic        bist_enable;
    logic        guard_before;
    logic        guard_after;
    logic        settled;
    logic        func_allowed;
    logic        bist_allowed;
    logic        func_read;
    logic        bist_read;
    logic        macro_men;
    logic        macro_bist_men;
    logic [31:0] macro_dout;
    logic        read_pending;
    logic        compare_q1;
    logic        compare_q2;
    logic        expect_q1;
    logic        expect_q2;

    // -----------------------------------------------------------------------
    // Port switching
    // -----------------------------------------------------------------------
    // BIST_EN changes at the end of guard_before. Both enables are low in the
    // cycle that detects the change, in guard_before and in guard_after, so
    // the macro sees no access on either side of the change.
    assign settled      = !guard_before && !guard_after;
    assign func_allowed = settled && !bist_mode && !bist_enable;
    assign bist_allowed = settled && bist_mode && bist_enable;
    assign bist_ready   = settled && bist_mode == bist_enable;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable  <= 1'b0;
            guard_before <= 1'b0;
            guard_after  <= 1'b0;
        end else begin
            guard_before <= settled && bist_mode != bist_enable;
            guard_after  <= guard_before;
            if (guard_before) begin
                bist_enable <= !bist_enable;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Macro
    // -----------------------------------------------------------------------
    assign func_read      = men && ren && func_allowed;
    assign bist_read      = bist_men && bist_ren && bist_allowed;
    assign macro_men      = men && func_allowed;
    assign macro_bist_men = bist_men && bist_allowed;

    RM_IHPSG13_1P_512x32_c2_bm_bist u_ram (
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
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({32{bist_wdata}}),
        .A_BIST_BM   ({32{1'b1}})
    );

    // -----------------------------------------------------------------------
    // Read-data register
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= func_read || bist_read;
        end
    end

    // The macro's read takes most of the clk period. The load enable is left
    // to become a clock gate, so only the test bypass stands before the data
    // input of this register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dout <= '0;
        end else if (read_pending) begin
            dout <= test_mode ? din : macro_dout;
        end
    end

    // -----------------------------------------------------------------------
    // BIST compare, two cycles after the read
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_q1 <= 1'b0;
            compare_q2 <= 1'b0;
            expect_q1  <= 1'b0;
            expect_q2  <= 1'b0;
            bist_err   <= 1'b0;
        end else begin
            compare_q1 <= bist_read && bist_cmp;
            compare_q2 <= compare_q1;
            expect_q1  <= bist_exp;
            expect_q2  <= expect_q1;
            bist_err   <= compare_q2 && dout != {32{expect_q2}};
        end
    end

endmodule
