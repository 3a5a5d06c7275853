// =============================================================================
// irb_slot.sv  One track slot of the association array
// =============================================================================

module irb_slot (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor window compare
  input  logic [14:0] start_high,
  input  logic [8:0]  start_low,
  input  logic [14:0] end_high,
  input  logic [8:0]  end_low,
  input  logic        crossing,
  input  logic        compare_valid,
  input  logic [8:0]  compare_arrival,
  input  logic        pick,

  // window tracking of the cycle-3 word
  input  logic        word_strobe,
  input  logic        word_active,
  input  logic [23:0] word_start,
  input  logic [23:0] word_end,

  // window close compare
  input  logic [23:0] close_limit,

  // claim of the stage-2 descriptor
  input  logic        claim,
  input  logic [23:0] claim_arrival,
  input  logic [21:0] claim_pri,
  input  logic [7:0]  claim_width,
  input  logic [3:0]  confirm_hits,

  // spawn and drop
  input  logic        spawn,
  input  logic [27:0] spawn_centre,
  input  logic [21:0] spawn_pri,
  input  logic [7:0]  spawn_width,
  input  logic        drop,
  input  logic [3:0]  drop_limit,

  // slot state
  output logic        valid,
  output logic        confirmed,
  output logic [27:0] centre,
  output logic [21:0] pri,
  output logic [3:0]  hits,
  output logic [3:0]  misses,
  output logic [7:0]  width,
  output logic        closing,

  // compare results
  output logic        match,
  output logic [8:0]  error
);

  logic        single;
  logic        seen;
  logic        dirty;
  logic [23:0] centre_word;
  logic        start_equal;
  logic        end_equal;
  logic        above_start;
  logic        below_end;
  logic        close;
  logic        start_hit;
  logic        end_hit;
  logic        in_window;
  logic        write;

  assign centre_word = centre[27:4];
  assign write       = claim | closing | spawn;

  // ---------------------------------------------------------------------------
  // Descriptor match
  // ---------------------------------------------------------------------------
  // The window t - WIN_TOL to t + WIN_TOL is shorter than 512 words, so its
  // two ends lie in the same or in adjacent 512-word pages. The four compares
  // run in parallel and no subtractor stands in the path.
  assign start_equal = (centre_word[23:9] == start_high);
  assign end_equal   = (centre_word[23:9] == end_high);
  assign above_start = (centre_word[8:0] >= start_low);
  assign below_end   = (centre_word[8:0] <= end_low);

  always_comb begin
    if (crossing) begin
      match = valid & ((start_equal & above_start) | (end_equal & below_end));
    end else begin
      match = valid & start_equal & above_start & below_end;
    end
  end

  // ---------------------------------------------------------------------------
  // Claim error
  // ---------------------------------------------------------------------------
  // A matching slot has |t - c| <= WIN_TOL < 256, so nine bits of the
  // difference give the signed error. It is zero while single is clear,
  // which leaves pri unchanged at a claim. Only the picked slot keeps it, so
  // every other slot holds zero and a close can use the same sum.
  logic [8:0]  claim_error;

  assign error = single ? compare_arrival - centre_word[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_error <= '0;
    end else if (compare_valid) begin
      claim_error <= pick ? error : 9'd0;
    end else if (claim) begin
      claim_error <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Claim and close sum
  // ---------------------------------------------------------------------------
  // A claim writes t + pri_new, a close writes c + pri. The claim centre is
  // summed from t, pri and err * 4 in carry-save form, so it does not wait
  // for pri_new from the shared adder. pri_new wraps at 22 bits, so the
  // carry out of pri + err * 4 is taken off again at bit 22. That carry is
  // found from the low ten bits alone, because the upper bits of err * 4 are
  // all sign, and pri[9:2] + err[7:0] carries exactly when
  // pri[9:2] > ~err[7:0].
  logic [21:0] step;
  logic        low_carry;
  logic        pri_carry;
  logic [27:0] base_term;
  logic [27:0] pri_term;
  logic [27:0] step_term;
  logic [27:0] partial_sum;
  logic [27:0] partial_carry;
  logic [27:0] centre_next;

  assign step = {{11{claim_error[8]}}, claim_error, 2'b00};

  assign low_carry = (pri[9:2] > ~claim_error[7:0]);
  assign pri_carry = claim_error[8] ? (low_carry | (|pri[21:10])) : (low_carry & (&pri[21:10]));

  assign base_term = claim ? {claim_arrival, 4'b0000} : centre;
  assign pri_term  = {{6{pri_carry}}, pri};
  assign step_term = {6'd0, step};

  assign partial_sum   = base_term ^ pri_term ^ step_term;
  assign partial_carry = ((base_term & pri_term) | (base_term & step_term) | (pri_term & step_term)) << 1;
  assign centre_next   = partial_sum + partial_carry;

  // ---------------------------------------------------------------------------
  // Hit and miss counts
  // ---------------------------------------------------------------------------
  logic [3:0] hits_next;
  logic       confirmed_next;
  logic       close_miss;
  logic [3:0] misses_next;
  logic       close_drop;

  assign hits_next      = (hits == 4'd15) ? 4'd15 : hits + 4'd1;
  assign confirmed_next = confirmed | (hits_next >= confirm_hits);

  assign close_miss  = seen & !dirty;
  assign misses_next = (close_miss && misses != 4'd15) ? misses + 4'd1 : misses;
  assign close_drop  = close_miss & (misses_next >= drop_limit);

  // ---------------------------------------------------------------------------
  // Window close
  // ---------------------------------------------------------------------------
  // The close is written one cycle after the compare. The slot is left out of
  // the compare while its own claim, close or drop is written, because the
  // compare still sees the old centre.
  assign close = valid & ($signed(centre_word - close_limit) < 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= close & !closing & !claim & !drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Window start and end words
  // ---------------------------------------------------------------------------
  assign start_hit = (centre_word == word_start);
  assign end_hit   = (centre_word == word_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen      <= 1'b0;
      dirty     <= 1'b0;
      in_window <= 1'b0;
    end else if (write) begin
      seen      <= 1'b0;
      dirty     <= 1'b0;
      in_window <= 1'b0;
    end else if (word_strobe && valid) begin
      if (start_hit) begin
        seen      <= 1'b1;
        dirty     <= !word_active;
        in_window <= !end_hit;
      end else if (in_window) begin
        dirty     <= dirty | !word_active;
        in_window <= !end_hit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (claim || spawn) begin
      valid <= 1'b1;
    end else if (closing) begin
      valid <= !close_drop & !drop;
    end else if (drop) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      single <= 1'b0;
      misses <= '0;
    end else if (claim) begin
      centre <= centre_next;
      single <= 1'b1;
      misses <= 4'd0;
    end else if (closing) begin
      centre <= centre_next;
      single <= 1'b0;
      misses <= misses_next;
    end else if (spawn) begin
      centre <= spawn_centre;
      single <= 1'b1;
      misses <= 4'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pri       <= '0;
      hits      <= '0;
      confirmed <= 1'b0;
      width     <= '0;
    end else if (claim) begin
      pri       <= claim_pri;
      hits      <= hits_next;
      confirmed <= confirmed_next;
      width     <= claim_width;
    end else if (spawn) begin
      pri       <= spawn_pri;
      hits      <= 4'd0;
      confirmed <= 1'b0;
      width     <= spawn_width;
    end
  end

endmodule
