// ===========================================================================
// RM_IHPSG13_2P_256x16_c2_bm_bist.v  Bench model of the 256x16 two-port SRAM
// ===========================================================================

`timescale 1ns/1ps

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [15:0] A_DIN,
  input  wire        A_DLY,
  output wire [15:0] A_DOUT,
  input  wire [15:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [15:0] A_BIST_DIN,
  input  wire [15:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [15:0] B_DIN,
  input  wire        B_DLY,
  output wire [15:0] B_DOUT,
  input  wire [15:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [15:0] B_BIST_DIN,
  input  wire [15:0] B_BIST_BM
);

  // Port B is index 1 of the array's port vectors
  sram_model #(
    .WIDTH     (16),
    .ADDR_BITS (8),
    .PORTS     (2)
  ) u_array (
    .clk       ({B_CLK,       A_CLK}),
    .men       ({B_MEN,       A_MEN}),
    .wen       ({B_WEN,       A_WEN}),
    .ren       ({B_REN,       A_REN}),
    .addr      ({B_ADDR,      A_ADDR}),
    .din       ({B_DIN,       A_DIN}),
    .bm        ({B_BM,        A_BM}),
    .dly       ({B_DLY,       A_DLY}),
    .bist_clk  ({B_BIST_CLK,  A_BIST_CLK}),
    .bist_en   ({B_BIST_EN,   A_BIST_EN}),
    .bist_men  ({B_BIST_MEN,  A_BIST_MEN}),
    .bist_wen  ({B_BIST_WEN,  A_BIST_WEN}),
    .bist_ren  ({B_BIST_REN,  A_BIST_REN}),
    .bist_addr ({B_BIST_ADDR, A_BIST_ADDR}),
    .bist_din  ({B_BIST_DIN,  A_BIST_DIN}),
    .bist_bm   ({B_BIST_BM,   A_BIST_BM}),
    .dout      ({B_DOUT,      A_DOUT})
  );

endmodule
