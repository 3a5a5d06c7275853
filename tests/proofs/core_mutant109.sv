// ===========================================================================
// core_mutant109.sv  Slot-3 drop in its closing cycle, whole core
// ===========================================================================
module core_mutant109 (
  input  logic        clk,
  input  logic        smp_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] vin_data,
  input  logic        vin_sos,
  input  logic        vin_valid,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        tms,
  input  logic        tdi
);
  logic [15:0] vout_data;
  logic        vout_sos;
  logic        vout_valid;
  logic        vout_clk;
  logic        spi_miso;
  logic        tdo;

  irb_core #(.N_SLOTS(24)) u_core (.*);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always @* if (!started) assume (!rst_n);
  always @* assume (!test_mode && !scan_en);

  // ---------------------------------------------------------------------------
  // Activation of mutant 109
  // ---------------------------------------------------------------------------
  // The mutant loads valid with !close_drop instead of !close_drop & !drop,
  // which differs only when a drop meets the written close, with no claim or
  // spawn. Without that cycle the two cores cannot part.
  logic slot_reset_n;
  logic slot_closing;
  logic slot_drop;
  logic slot_close_drop;
  logic slot_write;

  assign slot_reset_n    = u_core.u_assoc.gen_slot[3].u_slot.rst_n;
  assign slot_closing    = u_core.u_assoc.gen_slot[3].u_slot.closing;
  assign slot_drop       = u_core.u_assoc.gen_slot[3].u_slot.drop;
  assign slot_close_drop = u_core.u_assoc.gen_slot[3].u_slot.close_drop;
  assign slot_write      = u_core.u_assoc.gen_slot[3].u_slot.claim || u_core.u_assoc.gen_slot[3].u_slot.spawn;

  always @* if (started && slot_reset_n) assert (!(slot_closing && slot_drop && !slot_close_drop && !slot_write));
endmodule
