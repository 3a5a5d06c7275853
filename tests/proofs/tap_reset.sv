// ===========================================================================
// tap_reset.sv  TAP registers through the trst_n release
// ===========================================================================
module tap_reset (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  input  logic       test_mode,
  input  logic       mbist_done,
  input  logic       mbist_pass,
  input  logic [9:0] mbist_fail
);
  logic tdo;
  logic mbist_mode;
  logic mbist_start;
  logic scan_quiet;

  irb_tap u_tap (.*);

  // ---------------------------------------------------------------------------
  // Release and hold
  // ---------------------------------------------------------------------------
  // held: tms was high at every rising tck edge since trst_n was last low.
  // first: exactly one rising edge has passed since then.
  logic held  = 1'b0;
  logic fresh = 1'b0;
  logic first = 1'b0;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      held  <= 1'b1;
      fresh <= 1'b1;
      first <= 1'b0;
    end else begin
      held  <= held && tms;
      fresh <= 1'b0;
      first <= fresh;
    end
  end

  // ---------------------------------------------------------------------------
  // Registers that keep their reset value while tms is high
  // ---------------------------------------------------------------------------
  always @* if (held) begin
    assert (u_tap.state == 4'h0);
    assert (u_tap.instruction == 4'b0001);
    assert (u_tap.ir_shift == 4'b0001);
    assert (u_tap.dr_shift == 32'd0);
    assert (!u_tap.quiet_q);
    assert (!u_tap.mode_q);
    assert (!u_tap.start_q);
    assert (!u_tap.tdo_q);
  end

  // ---------------------------------------------------------------------------
  // Done synchronizer and result at the release edge
  // ---------------------------------------------------------------------------
  // The first stage samples mbist_done at the release edge, as it does at
  // every other edge, so it is left out.
  always @* if (first) begin
    assert (!u_tap.u_done_sync.sync_q2);
    assert (!u_tap.done_seen);
    assert (!u_tap.result_pass);
    assert (u_tap.result_fail == 10'd0);
  end
endmodule
