// ===========================================================================
// irb_vin.sv  Video input capture and input FIFO
// ===========================================================================

module irb_vin (
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic [15:0] vin_data,
    input  logic        vin_sos,
    input  logic        vin_valid,
    input  logic        fill_done,
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        rd_en,
    output logic [17:0] rd_word,
    output logic        rd_empty,
    output logic        ovf_flag
);

    logic [17:0] pad_word;
    logic        fill_done_smp;
    logic        fifo_full;
    logic        fifo_empty;
    logic        fifo_rd_en;
    logic        overflow;

    // -----------------------------------------------------------------------
    // Pad registers, smp_clk
    // -----------------------------------------------------------------------
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            pad_word <= '0;
        end else begin
            pad_word <= {vin_sos, vin_valid, vin_data};
        end
    end

    irb_sync2 u_fill_sync (
        .clk   (smp_clk),
        .rst_n (smp_rst_n),
        .d     (fill_done),
        .q     (fill_done_smp)
    );

    // -----------------------------------------------------------------------
    // Input FIFO
    // -----------------------------------------------------------------------
    // The write side is held by its enable rather than by a derived reset,
    // because an internally generated reset would toggle during scan shift.
    // While the fill runs the read side discards whatever is left, so the
    // FIFO is empty and both pointers agree when the fill ends.
    assign fifo_rd_en = rd_en || !fill_done;
    assign rd_empty   = fifo_empty || !fill_done;

    irb_afifo #(
        .WIDTH      (18),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .wr_clk   (smp_clk),
        .wr_rst_n (smp_rst_n),
        .wr_en    (fill_done_smp),
        .wr_data  (pad_word),
        .wr_full  (fifo_full),
        .rd_clk   (clk),
        .rd_rst_n (clk_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (rd_word),
        .rd_empty (fifo_empty)
    );

    // -----------------------------------------------------------------------
    // Sticky overflow
    // -----------------------------------------------------------------------
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            overflow <= 1'b0;
        end else if (fill_done_smp && fifo_full) begin
            overflow <= 1'b1;
        end
    end

    irb_sync2 u_overflow_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (overflow),
        .q     (ovf_flag)
    );

endmodule
