// ===========================================================================
// irb_chip.sv  Lawton-IRB chip top with pad ring
// ===========================================================================

module irb_chip #(
    parameter int N_SLOTS = 24
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         smp_clk,
    // Lint sees these bits only on the pads' inout pins and calls them unused
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire  [15:0] vin_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         vin_sos,
    input  wire         vin_valid,
    output wire         vout_clk,
    output wire  [15:0] vout_data,
    output wire         vout_sos,
    output wire         vout_valid,
    input  wire         spi_sclk,
    input  wire         spi_cs_n,
    input  wire         spi_mosi,
    output wire         spi_miso,
    input  wire         tck,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    input  wire         trst_n,
    input  wire         test_mode,
    input  wire         scan_en
);

    wire         clk_core;
    wire         rst_n_core;
    wire         smp_clk_core;
    wire  [15:0] vin_data_core;
    wire         vin_sos_core;
    wire         vin_valid_core;
    wire         vout_clk_core;
    wire  [15:0] vout_data_core;
    wire         vout_sos_core;
    wire         vout_valid_core;
    wire         spi_sclk_core;
    wire         spi_cs_n_core;
    wire         spi_mosi_core;
    wire         spi_miso_core;
    wire         tck_core;
    wire         tms_core;
    wire         tdi_core;
    wire         tdo_core;
    wire         trst_n_core;
    wire         test_mode_core;
    wire         scan_en_core;

    // The supply pins of every pad are joined by the flow, not in RTL. The
    // kit's pad models declare the pad pin inout, which lint takes for a
    // driver on the chip's input ports.
    /* verilator lint_off PINMISSING */
    /* verilator lint_off ASSIGNIN */

    // -----------------------------------------------------------------------
    // West pads, north to south
    // -----------------------------------------------------------------------
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_w        ();
    sg13g2_IOPadIn                 u_pad_vin_data_15    (.pad(vin_data[15]), .p2c(vin_data_core[15]));
    sg13g2_IOPadIn                 u_pad_vin_data_14    (.pad(vin_data[14]), .p2c(vin_data_core[14]));
    sg13g2_IOPadIn                 u_pad_vin_data_13    (.pad(vin_data[13]), .p2c(vin_data_core[13]));
    sg13g2_IOPadIn                 u_pad_vin_data_12    (.pad(vin_data[12]), .p2c(vin_data_core[12]));
    sg13g2_IOPadIn                 u_pad_vin_data_11    (.pad(vin_data[11]), .p2c(vin_data_core[11]));
    sg13g2_IOPadIn                 u_pad_vin_data_10    (.pad(vin_data[10]), .p2c(vin_data_core[10]));
    sg13g2_IOPadIn                 u_pad_vin_data_9     (.pad(vin_data[9]), .p2c(vin_data_core[9]));
    sg13g2_IOPadIn                 u_pad_vin_data_8     (.pad(vin_data[8]), .p2c(vin_data_core[8]));
    sg13g2_IOPadIn                 u_pad_vin_sos        (.pad(vin_sos), .p2c(vin_sos_core));
    sg13g2_IOPadIn                 u_pad_smp_clk        (.pad(smp_clk), .p2c(smp_clk_core));
    sg13g2_IOPadIn                 u_pad_vin_valid      (.pad(vin_valid), .p2c(vin_valid_core));
    sg13g2_IOPadIn                 u_pad_vin_data_7     (.pad(vin_data[7]), .p2c(vin_data_core[7]));
    sg13g2_IOPadIn                 u_pad_vin_data_6     (.pad(vin_data[6]), .p2c(vin_data_core[6]));
    sg13g2_IOPadIn                 u_pad_vin_data_5     (.pad(vin_data[5]), .p2c(vin_data_core[5]));
    sg13g2_IOPadIn                 u_pad_vin_data_4     (.pad(vin_data[4]), .p2c(vin_data_core[4]));
    sg13g2_IOPadIn                 u_pad_vin_data_3     (.pad(vin_data[3]), .p2c(vin_data_core[3]));
    sg13g2_IOPadIn                 u_pad_vin_data_2     (.pad(vin_data[2]), .p2c(vin_data_core[2]));
    sg13g2_IOPadIn                 u_pad_vin_data_1     (.pad(vin_data[1]), .p2c(vin_data_core[1]));
    sg13g2_IOPadIn                 u_pad_vin_data_0     (.pad(vin_data[0]), .p2c(vin_data_core[0]));
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_w        ();

    // -----------------------------------------------------------------------
    // East pads, north to south
    // -----------------------------------------------------------------------
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_e        ();
    sg13g2_IOPadOut30mA            u_pad_vout_data_15   (.pad(vout_data[15]), .c2p(vout_data_core[15]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_14   (.pad(vout_data[14]), .c2p(vout_data_core[14]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_13   (.pad(vout_data[13]), .c2p(vout_data_core[13]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_12   (.pad(vout_data[12]), .c2p(vout_data_core[12]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_11   (.pad(vout_data[11]), .c2p(vout_data_core[11]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_10   (.pad(vout_data[10]), .c2p(vout_data_core[10]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_9    (.pad(vout_data[9]), .c2p(vout_data_core[9]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_8    (.pad(vout_data[8]), .c2p(vout_data_core[8]));
    sg13g2_IOPadOut30mA            u_pad_vout_sos       (.pad(vout_sos), .c2p(vout_sos_core));
    sg13g2_IOPadOut30mA            u_pad_vout_clk       (.pad(vout_clk), .c2p(vout_clk_core));
    sg13g2_IOPadOut30mA            u_pad_vout_valid     (.pad(vout_valid), .c2p(vout_valid_core));
    sg13g2_IOPadOut30mA            u_pad_vout_data_7    (.pad(vout_data[7]), .c2p(vout_data_core[7]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_6    (.pad(vout_data[6]), .c2p(vout_data_core[6]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_5    (.pad(vout_data[5]), .c2p(vout_data_core[5]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_4    (.pad(vout_data[4]), .c2p(vout_data_core[4]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_3    (.pad(vout_data[3]), .c2p(vout_data_core[3]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_2    (.pad(vout_data[2]), .c2p(vout_data_core[2]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_1    (.pad(vout_data[1]), .c2p(vout_data_core[1]));
    sg13g2_IOPadOut30mA            u_pad_vout_data_0    (.pad(vout_data[0]), .c2p(vout_data_core[0]));
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_e        ();

    // -----------------------------------------------------------------------
    // North pads, west to east
    // -----------------------------------------------------------------------
    sg13g2_IOPadIn                 u_pad_spi_sclk       (.pad(spi_sclk), .p2c(spi_sclk_core));
    sg13g2_IOPadIn                 u_pad_spi_cs_n       (.pad(spi_cs_n), .p2c(spi_cs_n_core));
    sg13g2_IOPadIn                 u_pad_spi_mosi       (.pad(spi_mosi), .p2c(spi_mosi_core));
    sg13g2_IOPadOut30mA            u_pad_spi_miso       (.pad(spi_miso), .c2p(spi_miso_core));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n0         ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_n0         ();
    sg13g2_IOPadIn                 u_pad_test_mode      (.pad(test_mode), .p2c(test_mode_core));
    sg13g2_IOPadIn                 u_pad_scan_en        (.pad(scan_en), .p2c(scan_en_core));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n1         ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_n1         ();
    sg13g2_IOPadIn                 u_pad_tck            (.pad(tck), .p2c(tck_core));
    sg13g2_IOPadIn                 u_pad_tms            (.pad(tms), .p2c(tms_core));
    sg13g2_IOPadIn                 u_pad_tdi            (.pad(tdi), .p2c(tdi_core));
    sg13g2_IOPadOut30mA            u_pad_tdo            (.pad(tdo), .c2p(tdo_core));
    sg13g2_IOPadIn                 u_pad_trst_n         (.pad(trst_n), .p2c(trst_n_core));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n2         ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_n2         ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_n        ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_n        ();

    // -----------------------------------------------------------------------
    // South pads, west to east
    // -----------------------------------------------------------------------
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_s0         ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_s0         ();
    sg13g2_IOPadIn                 u_pad_rst_n          (.pad(rst_n), .p2c(rst_n_core));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_s1         ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_s1         ();
    sg13g2_IOPadIn                 u_pad_clk            (.pad(clk), .p2c(clk_core));
    (* keep *) sg13g2_IOPadVdd     u_pad_vdd_s2         ();
    (* keep *) sg13g2_IOPadVss     u_pad_vss_s2         ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s0       ();
    (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s        ();
    (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s1       ();

    /* verilator lint_on ASSIGNIN */
    /* verilator lint_on PINMISSING */

    // -----------------------------------------------------------------------
    // Core
    // -----------------------------------------------------------------------
    irb_core #(
        .N_SLOTS (N_SLOTS)
    ) u_core (
        .clk        (clk_core),
        .smp_clk    (smp_clk_core),
        .tck        (tck_core),
        .rst_n      (rst_n_core),
        .trst_n     (trst_n_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .vin_data   (vin_data_core),
        .vin_sos    (vin_sos_core),
        .vin_valid  (vin_valid_core),
        .vout_data  (vout_data_core),
        .vout_sos   (vout_sos_core),
        .vout_valid (vout_valid_core),
        .vout_clk   (vout_clk_core),
        .spi_sclk   (spi_sclk_core),
        .spi_cs_n   (spi_cs_n_core),
        .spi_mosi   (spi_mosi_core),
        .spi_miso   (spi_miso_core),
        .tms        (tms_core),
        .tdi        (tdi_core),
        .tdo        (tdo_core)
    );

endmodule
