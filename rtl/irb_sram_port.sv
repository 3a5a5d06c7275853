// ===========================================================================
// irb_sram_port.sv  Port switching, read register and BIST compare
// ===========================================================================

module irb_sram_port #(
    parameter int WIDTH      = 32,
    parameter int DEPTH_LOG2 = 9
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_mode,
    input  logic             men,
    input  logic             ren,
    input  logic [WIDTH-1:0] din,
    output logic [WIDTH-1:0] dout,
    input  logic             bist_mode,
    input  logic             bist_men,
    input  logic             bist_ren,
    input  logic [8:0]       bist_addr,
    input  logic             bist_cmp,
    input  logic             bist_exp,
    output logic             bist_ready,
    output logic             bist_err,
    input  logic [WIDTH-1:0] macro_dout,
    output logic             macro_men,
    output logic             macro_bist_men,
    output logic             macro_bist_en
);

    logic guard_before;
    logic guard_after;
    logic settled;
    logic func_allowed;
    logic bist_allowed;
    logic bist_in_range;
    logic func_read;
    logic bist_read;
    logic read_pending;
    logic compare_q1;
    logic compare_q2;
    logic expect_q1;
    logic expect_q2;

    // -----------------------------------------------------------------------
    // Port switching
    // -----------------------------------------------------------------------
    // BIST_EN changes at the end of guard_before. Both enables are low in the
    // cycle that detects the change, in guard_before and in guard_after, so
    // the macro sees no access on either side of the change.
    assign settled      = !guard_before && !guard_after;
    assign func_allowed = settled && !bist_mode && !macro_bist_en;
    assign bist_allowed = settled && bist_mode && macro_bist_en;
    assign bist_ready   = settled && bist_mode == macro_bist_en;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            macro_bist_en <= 1'b0;
            guard_before  <= 1'b0;
            guard_after   <= 1'b0;
        end else begin
            guard_before <= settled && bist_mode != macro_bist_en;
            guard_after  <= guard_before;
            if (guard_before) begin
                macro_bist_en <= !macro_bist_en;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Enables
    // -----------------------------------------------------------------------
    // The engine steps 512 addresses, and a smaller macro takes part only
    // below its depth.
    assign bist_in_range  = (bist_addr >> DEPTH_LOG2) == 9'd0;
    assign func_read      = men && ren && func_allowed;
    assign bist_read      = bist_men && bist_ren && bist_allowed && bist_in_range;
    assign macro_men      = men && func_allowed;
    assign macro_bist_men = bist_men && bist_allowed && bist_in_range;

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
            bist_err   <= compare_q2 && dout != {WIDTH{expect_q2}};
        end
    end

endmodule
