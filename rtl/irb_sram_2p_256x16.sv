// ===========================================================================
// irb_sram_2p_256x16.sv  Wrapper for the 256x16 two-port SRAM
// ===========================================================================

module irb_sram_2p_256x16 (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [15:0] a_din,
    input  logic [15:0] a_bm,
    output logic [15:0] a_dout,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [15:0] b_din,
    input  logic [15:0] b_bm,
    output logic [15:0] b_dout,
    input  logic        bist_mode,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [8:0]  bist_addr,
    input  logic        bist_wdata,
    input  logic        bist_cmp,
    input  logic        bist_exp,
    input  logic        bist_port_b,
    output logic        bist_ready,
    output logic        bist_err
);

    logic        bist_enable;
    logic        guard_before;
    logic        guard_after;
    logic        settled;
    logic        func_allowed;
    logic        bist_allowed;
    logic        bist_access;
    logic        a_bist_write;
    logic        a_bist_read;
    logic        b_bist_write;
    logic        b_bist_read;
    logic        a_func_read;
    logic        b_func_read;
    logic        a_macro_men;
    logic        b_macro_men;
    logic        a_macro_bist_men;
    logic        b_macro_bist_men;
    logic [15:0] a_macro_dout;
    logic [15:0] b_macro_dout;
    logic        a_read_pending;
    logic        b_read_pending;
    logic        compare_q1;
    logic        compare_q2;
    logic        compare_b_q1;
    logic        compare_b_q2;
    logic        expect_q1;
    logic        expect_q2;
    logic [15:0] compare_data;

    // -----------------------------------------------------------------------
    // Port switching
    // -----------------------------------------------------------------------
    // Both ports change BIST_EN together. Both enables of both ports are low
    // in the cycle that detects the change, in guard_before and in
    // guard_after, so neither port sees an access next to the change.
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
    // The first pass writes on A and reads on B, the second pass the reverse.
    // The engine steps 512 addresses, and this macro takes part below 256.
    assign bist_access      = bist_men && bist_allowed && !bist_addr[8];
    assign a_bist_write     = bist_access && bist_wen && !bist_port_b;
    assign b_bist_write     = bist_access && bist_wen && bist_port_b;
    assign a_bist_read      = bist_access && bist_ren && bist_port_b;
    assign b_bist_read      = bist_access && bist_ren && !bist_port_b;
    assign a_macro_bist_men = a_bist_write || a_bist_read;
    assign b_macro_bist_men = b_bist_write || b_bist_read;
    assign a_macro_men      = a_men && func_allowed;
    assign b_macro_men      = b_men && func_allowed;
    assign a_func_read      = a_macro_men && a_ren;
    assign b_func_read      = b_macro_men && b_ren;

    RM_IHPSG13_2P_256x16_c2_bm_bist u_ram (
        .A_CLK       (clk),
        .A_MEN       (a_macro_men),
        .A_WEN       (a_wen),
        .A_REN       (a_ren),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_dout),
        .A_BM        (a_bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (a_macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr[7:0]),
        .A_BIST_DIN  ({16{bist_wdata}}),
        .A_BIST_BM   ({16{1'b1}}),
        .B_CLK       (clk),
        .B_MEN       (b_macro_men),
        .B_WEN       (b_wen),
        .B_REN       (b_ren),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        (b_bm),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (bist_enable),
        .B_BIST_MEN  (b_macro_bist_men),
        .B_BIST_WEN  (bist_wen),
        .B_BIST_REN  (bist_ren),
        .B_BIST_ADDR (bist_addr[7:0]),
        .B_BIST_DIN  ({16{bist_wdata}}),
        .B_BIST_BM   ({16{1'b1}})
    );

    // -----------------------------------------------------------------------
    // Read-data registers
    // -----------------------------------------------------------------------
    // The macro's read takes most of the clk period. The load enable is left
    // to become a clock gate, so only the test bypass stands before the data
    // inputs of these registers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_read_pending <= 1'b0;
            b_read_pending <= 1'b0;
        end else begin
            a_read_pending <= a_func_read || a_bist_read;
            b_read_pending <= b_func_read || b_bist_read;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_dout <= '0;
        end else if (a_read_pending) begin
            a_dout <= test_mode ? a_din : a_macro_dout;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_dout <= '0;
        end else if (b_read_pending) begin
            b_dout <= test_mode ? b_din : b_macro_dout;
        end
    end

    // -----------------------------------------------------------------------
    // BIST compare, two cycles after the read
    // -----------------------------------------------------------------------
    assign compare_data = compare_b_q2 ? b_dout : a_dout;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_q1   <= 1'b0;
            compare_q2   <= 1'b0;
            compare_b_q1 <= 1'b0;
            compare_b_q2 <= 1'b0;
            expect_q1    <= 1'b0;
            expect_q2    <= 1'b0;
            bist_err     <= 1'b0;
        end else begin
            compare_q1   <= (a_bist_read || b_bist_read) && bist_cmp;
            compare_q2   <= compare_q1;
            compare_b_q1 <= b_bist_read;
            compare_b_q2 <= compare_b_q1;
            expect_q1    <= bist_exp;
            expect_q2    <= expect_q1;
            bist_err     <= compare_q2 && compare_data != {16{expect_q2}};
        end
    end

endmodule
