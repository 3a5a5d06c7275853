// ===========================================================================
// mbist_tap_monitor.v  MBIST register reads and tdo delay at the pins
// ===========================================================================

`timescale 1ns/1ps

// A second top module beside irb_chip_tb in the gate-level MBIST runs. It
// follows the TAP state machine on the bench's tck, tms and trst_n, and
// prints every 14-bit MBIST scan as seen on tdo, so that the result can be
// judged outside the bench, X included.
module mbist_tap_monitor;

  localparam [3:0] RESET      = 4'd0;
  localparam [3:0] IDLE       = 4'd1;
  localparam [3:0] SELECT_DR  = 4'd2;
  localparam [3:0] CAPTURE_DR = 4'd3;
  localparam [3:0] SHIFT_DR   = 4'd4;
  localparam [3:0] EXIT1_DR   = 4'd5;
  localparam [3:0] PAUSE_DR   = 4'd6;
  localparam [3:0] EXIT2_DR   = 4'd7;
  localparam [3:0] UPDATE_DR  = 4'd8;
  localparam [3:0] SELECT_IR  = 4'd9;
  localparam [3:0] CAPTURE_IR = 4'd10;
  localparam [3:0] SHIFT_IR   = 4'd11;
  localparam [3:0] EXIT1_IR   = 4'd12;
  localparam [3:0] PAUSE_IR   = 4'd13;
  localparam [3:0] EXIT2_IR   = 4'd14;
  localparam [3:0] UPDATE_IR  = 4'd15;

  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_MBIST  = 4'b0011;

  wire tck    = irb_chip_tb.tck;
  wire tms    = irb_chip_tb.tms;
  wire tdi    = irb_chip_tb.tdi;
  wire tdo    = irb_chip_tb.tdo;
  wire trst_n = irb_chip_tb.trst_n;

  reg  [3:0]  state = RESET;
  reg  [3:0]  ir    = IR_IDCODE;
  reg  [3:0]  ir_shift;
  reg  [13:0] dr_shift;
  integer     dr_bits;

  // ------------------------------------------------------------------------
  // State machine
  // ------------------------------------------------------------------------
  function [3:0] next_state(input [3:0] now, input high);
    case (now)
      RESET:      next_state = high ? RESET     : IDLE;
      IDLE:       next_state = high ? SELECT_DR : IDLE;
      SELECT_DR:  next_state = high ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = high ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   next_state = high ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   next_state = high ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   next_state = high ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   next_state = high ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  next_state = high ? SELECT_DR : IDLE;
      SELECT_IR:  next_state = high ? RESET     : CAPTURE_IR;
      CAPTURE_IR: next_state = high ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   next_state = high ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   next_state = high ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   next_state = high ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   next_state = high ? UPDATE_IR : SHIFT_IR;
      default:    next_state = high ? SELECT_DR : IDLE;
    endcase
  endfunction

  // tdo is sampled on the rising edge of tck, as the bench samples it
  always @(posedge tck or negedge trst_n)
    if (trst_n !== 1'b1) begin
      state = RESET;
      ir    = IR_IDCODE;
    end else begin
      case (state)
        RESET:      ir = IR_IDCODE;
        CAPTURE_DR: dr_bits = 0;
        SHIFT_DR: begin
          dr_shift = {tdo, dr_shift[13:1]};
          dr_bits  = dr_bits + 1;
        end
        SHIFT_IR:   ir_shift = {tdi, ir_shift[3:1]};
        UPDATE_IR:  ir = ir_shift;
        UPDATE_DR:
          if (ir == IR_MBIST)
            $display("MBIST_READ %0.1f %0d %b", $realtime, dr_bits, dr_shift);
        default: ;
      endcase
      state = next_state(state, tms);
    end

  // ------------------------------------------------------------------------
  // Delay from a falling edge of tck to the change of tdo
  // ------------------------------------------------------------------------
  // Zero means that no delay reached the pad and the clock tree.
  real    fall_ns  = -1.0;
  real    shortest = 1.0e9;
  real    longest  = 0.0;
  integer changes  = 0;

  always @(negedge tck)
    fall_ns = $realtime;

  always @(tdo)
    if (fall_ns >= 0.0 && trst_n === 1'b1) begin
      changes = changes + 1;
      if ($realtime - fall_ns < shortest) shortest = $realtime - fall_ns;
      if ($realtime - fall_ns > longest)  longest  = $realtime - fall_ns;
    end

  final
    $display("TDO_DELAY %0d %0.3f %0.3f", changes, shortest, longest);

endmodule
