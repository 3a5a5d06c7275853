// ===========================================================================
// irb_testctl.sv  MBIST control crossing, scan ports and pad sharing
// ===========================================================================

module irb_testctl (
    input  logic        clk,
    input  logic        clk_rst_n,
    input  logic        test_mode,
    // Shift and capture share one pad setup, so scan_en needs no logic here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        scan_quiet,
    input  logic        mbist_mode_tck,
    input  logic        mbist_start_tck,
    output logic        mbist_mode,
    output logic        mbist_start,
    // Only bits 7:0 carry scan inputs
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] vin_data_pad,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_in,
    input  logic [15:0] func_vout_data,
    input  logic        func_vout_sos,
    input  logic        func_vout_valid,
    input  logic        func_vout_clk,
    input  logic        func_spi_miso,
    output logic [15:0] vout_data_pad,
    output logic        vout_sos_pad,
    output logic        vout_valid_pad,
    output logic        vout_clk_pad,
    output logic        spi_miso_pad
);

    logic       mode_sync;
    logic [7:0] scan_out;
    logic       quiet;

    // -----------------------------------------------------------------------
    // MBIST mode and start into clk
    // -----------------------------------------------------------------------
    irb_sync2 u_mode_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (mbist_mode_tck),
        .q     (mode_sync)
    );

    // Start resets high, so a clk-side reset alone never shows a rising start
    irb_sync2 #(.RESET_VALUE(1'b1)) u_start_sync (
        .clk   (clk),
        .rst_n (clk_rst_n),
        .d     (mbist_start_tck),
        .q     (mbist_start)
    );

    // Case analysis for the mbist mode is set on this buffer's output
    (* keep *) sg13g2_buf_1 u_mbist_mode_buf (.A(mode_sync), .X(mbist_mode));

    // -----------------------------------------------------------------------
    // Scan ports
    // -----------------------------------------------------------------------
    // The chain stitcher reconnects the scan-in outputs to the chain heads
    // and the scan-out inputs to the chain tails.
    (* keep *) sg13g2_buf_1 u_scan_in_buf_0 (.A(vin_data_pad[0]), .X(scan_in[0]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_1 (.A(vin_data_pad[1]), .X(scan_in[1]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_2 (.A(vin_data_pad[2]), .X(scan_in[2]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_3 (.A(vin_data_pad[3]), .X(scan_in[3]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_4 (.A(vin_data_pad[4]), .X(scan_in[4]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_5 (.A(vin_data_pad[5]), .X(scan_in[5]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_6 (.A(vin_data_pad[6]), .X(scan_in[6]));
    (* keep *) sg13g2_buf_1 u_scan_in_buf_7 (.A(vin_data_pad[7]), .X(scan_in[7]));

    (* keep *) sg13g2_buf_1 u_scan_out_buf_0 (.A(1'b0), .X(scan_out[0]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_1 (.A(1'b0), .X(scan_out[1]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_2 (.A(1'b0), .X(scan_out[2]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_3 (.A(1'b0), .X(scan_out[3]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_4 (.A(1'b0), .X(scan_out[4]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_5 (.A(1'b0), .X(scan_out[5]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_6 (.A(1'b0), .X(scan_out[6]));
    (* keep *) sg13g2_buf_1 u_scan_out_buf_7 (.A(1'b0), .X(scan_out[7]));

    // -----------------------------------------------------------------------
    // Output pad sharing
    // -----------------------------------------------------------------------
    assign quiet = test_mode && scan_quiet;

    assign vout_data_pad[7:0]  = test_mode ? scan_out : func_vout_data[7:0];
    assign vout_data_pad[15:8] = quiet ? 8'b0 : func_vout_data[15:8];
    assign vout_sos_pad        = func_vout_sos && !quiet;
    assign vout_valid_pad      = func_vout_valid && !quiet;
    assign vout_clk_pad        = func_vout_clk && !quiet;
    assign spi_miso_pad        = func_spi_miso && !quiet;

endmodule
