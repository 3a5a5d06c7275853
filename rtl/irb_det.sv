// ============================================================================
// irb_det.sv  Outlier detector and pulse descriptor extraction
// ============================================================================

module irb_det (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        det_en,
  input  logic [15:0] threshold,

  // Cycle 3 word
  input  logic        word_strobe,
  input  logic        word_sos,
  input  logic        word_active,
  input  logic [15:0] word_sample,
  input  logic [23:0] word_time,
  input  logic [15:0] previous1,
  input  logic [15:0] previous2,

  // Cycle 4 result for the blanker
  output logic        flag,
  output logic [15:0] mean,

  // Descriptor and open run
  output logic        desc_valid,
  output logic [23:0] desc_arrival,
  output logic [7:0]  desc_width,
  output logic [15:0] desc_peak,
  output logic        run_open,
  output logic [23:0] run_start
);

  // --------------------------------------------------------------------------
  // Outlier flag and mean
  // --------------------------------------------------------------------------

  // The threshold is taken off the sample rather than added to both previous
  // sweeps, so only a compare follows the history read-data select
  logic [16:0] margin;
  logic [15:0] average;
  logic        outlier;

  assign margin  = {1'b0, word_sample} - {1'b0, threshold};
  assign average = 16'(({1'b0, previous1} + {1'b0, previous2}) >> 1);
  assign outlier = word_active && det_en && !margin[16] && (margin[15:0] > previous1) && (margin[15:0] > previous2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag <= 1'b0;
      mean <= 16'd0;
    end else if (word_strobe) begin
      flag <= outlier;
      mean <= average;
    end
  end

  // --------------------------------------------------------------------------
  // Run tracking
  // --------------------------------------------------------------------------

  logic [7:0]  run_width;
  logic [15:0] run_peak;
  logic        run_continue;
  logic        run_break;
  logic        run_full;
  logic [15:0] extended_peak;

  // A sos word ends the open run and may begin a new one
  assign run_continue  = run_open && !word_sos;
  assign run_break     = run_open && (!outlier || word_sos);
  assign run_full      = outlier && run_continue && (run_width == 8'd254);
  assign extended_peak = (word_sample > run_peak) ? word_sample : run_peak;

  // Start, width and peak load on every word and mean nothing while no run
  // is open, which keeps the flag off their enables
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_open  <= 1'b0;
      run_start <= 24'd0;
      run_width <= 8'd0;
      run_peak  <= 16'd0;
    end else if (word_strobe) begin
      run_open <= outlier && !run_full;
      if (run_continue) begin
        run_width <= run_width + 8'd1;
        run_peak  <= extended_peak;
      end else begin
        run_start <= word_time;
        run_width <= 8'd1;
        run_peak  <= word_sample;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  // A run of 255 words is emitted with its last word. The fields are only
  // meaningful in the cycle of desc_valid.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid   <= 1'b0;
      desc_arrival <= 24'd0;
      desc_width   <= 8'd0;
      desc_peak    <= 16'd0;
    end else begin
      desc_valid <= word_strobe && (run_break || run_full);
      if (word_strobe) begin
        desc_arrival <= run_start;
        desc_width   <= run_full ? 8'd255 : run_width;
        desc_peak    <= run_full ? extended_peak : run_peak;
      end
    end
  end

  // Words are at least two cycles apart, so descriptors are too
  desc_issue_spacing: assert property (@(posedge clk) !(desc_valid && $past(desc_valid)));

endmodule
