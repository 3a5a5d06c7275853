// ===========================================================================
// slot_claim.sv  Claimed slot centre against the association rule
// ===========================================================================
module slot_claim (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [14:0] start_high,
  input  logic [8:0]  start_low,
  input  logic [14:0] end_high,
  input  logic [8:0]  end_low,
  input  logic        crossing,
  input  logic        compare_valid,
  input  logic [8:0]  compare_arrival,
  input  logic        pick,
  input  logic        word_strobe,
  input  logic        word_active,
  input  logic [23:0] word_start,
  input  logic [23:0] word_end,
  input  logic [23:0] close_limit,
  input  logic        claim,
  input  logic [23:0] claim_arrival,
  input  logic [21:0] claim_pri,
  input  logic [7:0]  claim_width,
  input  logic [3:0]  confirm_hits,
  input  logic        spawn,
  input  logic [27:0] spawn_centre,
  input  logic [21:0] spawn_pri,
  input  logic [7:0]  spawn_width,
  input  logic        drop,
  input  logic [3:0]  drop_limit
);
  logic        valid;
  logic        confirmed;
  logic [27:0] centre;
  logic [21:0] pri;
  logic [3:0]  hits;
  logic [3:0]  misses;
  logic [7:0]  width;
  logic        closing;
  logic        match;
  logic [8:0]  error;

  irb_slot u_slot (.*);

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;
  always @* assume (rst_n == started);

  // ---------------------------------------------------------------------------
  // Stage 1 of the claimed descriptor
  // ---------------------------------------------------------------------------
  logic        picked_last;
  logic [8:0]  arrival_last;
  logic        written_last;
  logic        claim_last;
  logic [23:0] claim_arrival_last;

  always_ff @(posedge clk) begin
    picked_last        <= compare_valid && pick;
    arrival_last       <= compare_arrival;
    written_last       <= claim || spawn || closing;
    claim_last         <= claim && started;
    claim_arrival_last <= claim_arrival;
  end

  // ---------------------------------------------------------------------------
  // Claim in stage 2
  // ---------------------------------------------------------------------------
  // The slot was picked one cycle earlier with the same arrival, nothing was
  // written to it in between, the arrival lies within WIN_TOL (at most 255)
  // of the integer centre, and the shared adder gives pri + err * 4 while
  // single is set.
  logic [23:0] arrival_error;
  logic [21:0] pri_step;

  assign arrival_error = claim_arrival - centre[27:4];
  assign pri_step      = u_slot.single ? {arrival_error[19:0], 2'b00} : 22'd0;

  always @* if (started && claim) begin
    assume (picked_last && !written_last);
    assume (claim_arrival[8:0] == arrival_last);
    assume ($signed(arrival_error) >= -24'sd255 && $signed(arrival_error) <= 24'sd255);
    assume (claim_pri == pri + pri_step);
  end

  // centre becomes t + pri with the updated pri, in 24.4 fixed point
  always @* if (started && claim_last) assert (centre == {claim_arrival_last, 4'b0000} + {6'd0, pri});
endmodule
