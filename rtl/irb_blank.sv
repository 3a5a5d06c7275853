// ============================================================================
// irb_blank.sv  Blanking select of the video pipeline
// ============================================================================

module irb_blank (
  input  logic        clk,
  input  logic        rst_n,

  // Configuration
  input  logic        blank_en,
  input  logic        pred_en,

  // Cycle 4 word
  input  logic        word_strobe,
  input  logic        word_sos,
  input  logic        word_valid,
  input  logic        word_active,
  input  logic [15:0] word_sample,
  input  logic        flag,
  input  logic [15:0] mean,
  input  logic        predict_bit,

  // Output FIFO write in cycle 5
  output logic        out_write,
  output logic [17:0] out_word
);

  logic blank;

  assign blank = word_active && ((flag && blank_en) || (predict_bit && pred_en));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_word  <= 18'd0;
    end else begin
      out_write <= word_strobe;
      if (word_strobe) begin
        out_word <= {word_sos, word_valid, blank ? mean : word_sample};
      end
    end
  end

endmodule
