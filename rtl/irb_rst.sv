// ===========================================================================
// irb_rst.sv  Reset synchronizers for clk and smp_clk
// ===========================================================================

module irb_rst (
    input  logic clk,
    input  logic smp_clk,
    input  logic rst_n_pad,
    input  logic test_mode,
    output logic clk_rst_n,
    output logic smp_rst_n
);

    logic clk_release;
    logic smp_release;

    // Asynchronous assert, synchronized release
    irb_sync2 u_clk_sync (
        .clk   (clk),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (clk_release)
    );

    irb_sync2 u_smp_sync (
        .clk   (smp_clk),
        .rst_n (rst_n_pad),
        .d     (1'b1),
        .q     (smp_release)
    );

    // Scan controls every reset straight from the pin
    assign clk_rst_n = test_mode ? rst_n_pad : clk_release;
    assign smp_rst_n = test_mode ? rst_n_pad : smp_release;

endmodule
