// ===========================================================================
// irb_vout.sv  Output FIFO and video output registers
// ===========================================================================

module irb_vout (
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        wr_en,
    input  logic [17:0] wr_word,
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    output logic [15:0] vout_data,
    output logic        vout_sos,
    output logic        vout_valid,
    output logic        unf_flag
);

    localparam logic [4:0] PREFILL_WORDS = 5'd4;

    logic        fifo_full;
    logic        fifo_empty;
    logic [17:0] fifo_word;
    logic        fifo_rd_en;
    logic        write_accept;
    logic        read_accept;
    logic [4:0]  write_count;
    logic [4:0]  write_count_next;
    logic [4:0]  write_gray;
    logic [4:0]  write_gray_sync;
    logic [4:0]  write_count_sync;
    logic [4:0]  read_count;
    logic [4:0]  level;
    logic        streaming;
    logic [17:0] out_word;
    logic        underflow;

    // -----------------------------------------------------------------------
    // Output FIFO
    // -----------------------------------------------------------------------
    irb_afifo #(
        .WIDTH      (18),
        .DEPTH_LOG2 (4)
    ) u_fifo (
        .wr_clk   (clk),
        .wr_rst_n (clk_rst_n),
        .wr_en    (wr_en),
        .wr_data  (wr_word),
        .wr_full  (fifo_full),
        .rd_clk   (smp_clk),
        .rd_rst_n (smp_rst_n),
        .rd_en    (fifo_rd_en),
        .rd_data  (fifo_word),
        .rd_empty (fifo_empty)
    );

    // -----------------------------------------------------------------------
    // Fill level seen on smp_clk
    // -----------------------------------------------------------------------
    // A second Gray count of accepted writes tracks the FIFO's own write
    // pointer, so the read side can tell when four words are buffered.
    assign write_accept     = wr_en && !fifo_full;
    assign write_count_next = write_count + 1'b1;

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            write_count <= '0;
            write_gray  <= '0;
        end else if (write_accept) begin
            write_count <= write_count_next;
            write_gray  <= write_count_next ^ (write_count_next >> 1);
        end
    end

    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_level_sync
        irb_sync2 u_sync (
            .clk   (smp_clk),
            .rst_n (smp_rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_sync[bit_index])
        );
    end

    always_comb begin
        for (int index = 0; index < 5; index++) begin
            write_count_sync[index] = ^(write_gray_sync >> index);
        end
    end

    assign level = write_count_sync - read_count;

    // -----------------------------------------------------------------------
    // Read side and output registers, smp_clk
    // -----------------------------------------------------------------------
    assign fifo_rd_en  = streaming;
    assign read_accept = streaming && !fifo_empty;

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            read_count <= '0;
        end else if (read_accept) begin
            read_count <= read_count + 1'b1;
        end
    end

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            streaming <= 1'b0;
            out_word  <= '0;
            underflow <= 1'b0;
        end else if (!streaming) begin
            streaming <= level >= PREFILL_WORDS;
            out_word  <= '0;
        end else if (fifo_empty) begin
            streaming <= 1'b0;
            out_word  <= '0;
            underflow <= 1'b1;
        end else begin
            out_word <= fifo_word;
        end
    end

    assign vout_sos   = out_word[17];
    assign vout_valid = out_word[16];
    assign vout_data  = out_word[15:0];

    irb_sync2 u_underflow_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (underflow),
        .q     (unf_flag)
    );

endmodule
