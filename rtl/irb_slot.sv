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

  // window tracking of the cycle-3 word
  input  logic        word_strobe,
  input  logic        word_active,
  input  logic [23:0] word_start,
  input  logic [23:0] word_end,

  // window close compare
  input  logic [23:0] close_limit,

  // write port
  input  logic        write,
  input  logic        write_track,
  input  logic        drop,
  input  logic        next_valid,
  input  logic        next_single,
  input  logic [27:0] next_centre,
  input  logic [3:0]  next_misses,
  input  logic [21:0] next_pri,
  input  logic [3:0]  next_hits,
  input  logic        next_confirmed,
  input  logic [7:0]  next_width,

  // slot state
  output logic        valid,
  output logic        confirmed,
  output logic [27:0] centre,
  output logic [21:0] pri,
  output logic [3:0]  hits,
  output logic [3:0]  misses,
  output logic [7:0]  width,
  output logic        single,
  output logic        seen,
  output logic        dirty,

  // compare results
  output logic        match,
  output logic        close
);

  logic [23:0] centre_word;
  logic        start_equal;
  logic        end_equal;
  logic        above_start;
  logic        below_end;
  logic        start_hit;
  logic        end_hit;
  logic        in_window;

  assign centre_word = centre[27:4];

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
  // Window close
  // ---------------------------------------------------------------------------
  assign close = valid & ($signed(centre_word - close_limit) < 0);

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
    end else if (write) begin
      valid <= next_valid & !(drop & !write_track);
    end else if (drop) begin
      valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre <= '0;
      single <= 1'b0;
      misses <= '0;
    end else if (write) begin
      centre <= next_centre;
      single <= next_single;
      misses <= next_misses;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pri       <= '0;
      hits      <= '0;
      confirmed <= 1'b0;
      width     <= '0;
    end else if (write_track) begin
      pri       <= next_pri;
      hits      <= next_hits;
      confirmed <= next_confirmed;
      width     <= next_width;
    end
  end

endmodule
