// ===========================================================================
// irb_spi.sv  SPI register port, oversampled on clk
// ===========================================================================

module irb_spi (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        reg_wr,
    output logic        reg_rd,
    output logic        reg_rd_end,
    output logic [6:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    localparam logic [4:0] HEADER_BITS = 5'd8;
    localparam logic [4:0] FRAME_BITS  = 5'd24;

    logic        sclk_sync;
    logic        cs_n_sync;
    logic        mosi_sync;
    logic        sclk_last;
    logic        sclk_rise;
    logic        sclk_fall;
    logic        armed;
    logic        selected;
    logic [4:0]  bit_count;
    logic [15:0] shift_in;
    logic        write_frame;
    logic        read_pulse;
    logic        read_end_pulse;
    logic        write_pulse;
    logic [1:0]  read_delay;
    logic [15:0] shift_out;
    logic        miso_q;

    // -----------------------------------------------------------------------
    // Pin synchronizers and edge detect
    // -----------------------------------------------------------------------
    // The chip select synchronizer resets high, so a fall of spi_cs_n during
    // the reset counts as a fall in the first cycle after it.
    irb_sync2 #(.RESET_VALUE(1'b0)) u_sclk_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_sclk),
        .q     (sclk_sync)
    );

    irb_sync2 #(.RESET_VALUE(1'b1)) u_cs_n_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_cs_n),
        .q     (cs_n_sync)
    );

    irb_sync2 #(.RESET_VALUE(1'b0)) u_mosi_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (spi_mosi),
        .q     (mosi_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sclk_last <= 1'b0;
            armed     <= 1'b0;
        end else begin
            sclk_last <= sclk_sync;
            armed     <= armed || cs_n_sync;
        end
    end

    assign sclk_rise = sclk_sync && !sclk_last;
    assign sclk_fall = !sclk_sync && sclk_last;
    assign selected  = armed && !cs_n_sync;

    // -----------------------------------------------------------------------
    // Receive
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_count   <= '0;
            shift_in    <= '0;
            write_frame <= 1'b0;
            reg_addr    <= '0;
            read_pulse     <= 1'b0;
            read_end_pulse <= 1'b0;
            write_pulse    <= 1'b0;
        end else begin
            read_pulse     <= 1'b0;
            read_end_pulse <= 1'b0;
            write_pulse    <= 1'b0;
            if (!selected) begin
                bit_count <= '0;
            end else if (sclk_rise && bit_count != FRAME_BITS) begin
                bit_count <= bit_count + 1'b1;
                shift_in  <= {shift_in[14:0], mosi_sync};
                if (bit_count == HEADER_BITS - 1'b1) begin
                    write_frame <= shift_in[6];
                    reg_addr    <= {shift_in[5:0], mosi_sync};
                    read_pulse  <= !shift_in[6];
                end
                if (bit_count == FRAME_BITS - 1'b1) begin
                    write_pulse    <= write_frame;
                    read_end_pulse <= !write_frame;
                end
            end
        end
    end

    assign reg_rd     = read_pulse;
    assign reg_rd_end = read_end_pulse;
    assign reg_wr    = write_pulse;
    assign reg_wdata = shift_in;

    // -----------------------------------------------------------------------
    // Transmit
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= '0;
            shift_out  <= '0;
            miso_q     <= 1'b0;
        end else begin
            read_delay <= {read_delay[0], read_pulse};
            if (read_delay[1]) begin
                shift_out <= reg_rdata;
            end else if (selected && sclk_fall && bit_count >= HEADER_BITS) begin
                shift_out <= {shift_out[14:0], 1'b0};
            end
            if (!selected) begin
                miso_q <= 1'b0;
            end else if (sclk_fall && bit_count >= HEADER_BITS && !write_frame) begin
                miso_q <= shift_out[15];
            end
        end
    end

    assign spi_miso = miso_q;

endmodule
