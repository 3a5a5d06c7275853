// ===========================================================================
// irb_afifo.sv  Asynchronous FIFO with Gray-coded pointers
// ===========================================================================

module irb_afifo #(
    parameter int WIDTH      = 18,
    parameter int DEPTH_LOG2 = 4
) (
    input  logic             wr_clk,
    input  logic             wr_rst_n,
    input  logic             wr_en,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_full,
    input  logic             rd_clk,
    input  logic             rd_rst_n,
    input  logic             rd_en,
    output logic [WIDTH-1:0] rd_data,
    output logic             rd_empty
);

    localparam int DEPTH         = 1 << DEPTH_LOG2;
    localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

    logic [WIDTH-1:0]         storage [DEPTH];
    logic [POINTER_WIDTH-1:0] wr_binary;
    logic [POINTER_WIDTH-1:0] wr_binary_next;
    logic [POINTER_WIDTH-1:0] wr_gray;
    logic [POINTER_WIDTH-1:0] wr_gray_sync;
    logic [POINTER_WIDTH-1:0] rd_binary;
    logic [POINTER_WIDTH-1:0] rd_binary_next;
    logic [POINTER_WIDTH-1:0] rd_gray;
    logic [POINTER_WIDTH-1:0] rd_gray_sync;
    logic                     wr_accept;
    logic                     rd_accept;

    // -----------------------------------------------------------------------
    // Write side
    // -----------------------------------------------------------------------
    assign wr_full        = wr_gray == {~rd_gray_sync[POINTER_WIDTH-1:POINTER_WIDTH-2],
                                         rd_gray_sync[POINTER_WIDTH-3:0]};
    assign wr_accept      = wr_en && !wr_full;
    assign wr_binary_next = wr_binary + 1'b1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_binary <= '0;
            wr_gray   <= '0;
        end else if (wr_accept) begin
            wr_binary <= wr_binary_next;
            wr_gray   <= wr_binary_next ^ (wr_binary_next >> 1);
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int index = 0; index < DEPTH; index++) begin
                storage[index] <= '0;
            end
        end else if (wr_accept) begin
            storage[wr_binary[DEPTH_LOG2-1:0]] <= wr_data;
        end
    end

    // -----------------------------------------------------------------------
    // Read side
    // -----------------------------------------------------------------------
    // The head word is read across the crossing. It was written at least two
    // rd_clk edges before the synchronized write pointer shows it.
    assign rd_empty       = rd_gray == wr_gray_sync;
    assign rd_accept      = rd_en && !rd_empty;
    assign rd_binary_next = rd_binary + 1'b1;
    assign rd_data        = storage[rd_binary[DEPTH_LOG2-1:0]];

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_binary <= '0;
            rd_gray   <= '0;
        end else if (rd_accept) begin
            rd_binary <= rd_binary_next;
            rd_gray   <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // -----------------------------------------------------------------------
    // Pointer synchronizers
    // -----------------------------------------------------------------------
    for (genvar bit_index = 0; bit_index < POINTER_WIDTH; bit_index++) begin : g_pointer_sync
        irb_sync2 u_wr_to_rd (
            .clk   (rd_clk),
            .rst_n (rd_rst_n),
            .d     (wr_gray[bit_index]),
            .q     (wr_gray_sync[bit_index])
        );

        irb_sync2 u_rd_to_wr (
            .clk   (wr_clk),
            .rst_n (wr_rst_n),
            .d     (rd_gray[bit_index]),
            .q     (rd_gray_sync[bit_index])
        );
    end

endmodule
