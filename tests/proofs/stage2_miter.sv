// ===========================================================================
// stage2_miter.sv  Design against mutant 11 on shared inputs
// ===========================================================================
module miter (
  input  logic        clk,
  input  logic        func_rst_n,
  input  logic        stage1_strobe,
  input  logic        stage1_sos,
  input  logic        stage1_valid,
  input  logic        stage1_active,
  input  logic        stage1_decay_point,
  input  logic [15:0] stage1_sample,
  input  logic [23:0] stage1_time,
  input  logic [3:0]  stage1_cell_bit,
  input  logic        det_en,
  input  logic [15:0] threshold,
  input  logic [15:0] previous1,
  input  logic [15:0] previous2
);
  logic [180:0] gold_observed, mutant_observed;
  logic         gold_strobe, gold_sos, mutant_strobe, mutant_sos;

  part_gold gold (.*, .observed(gold_observed), .s2_strobe(gold_strobe), .s2_sos(gold_sos));
  part_mut  mutant (.*, .observed(mutant_observed), .s2_strobe(mutant_strobe), .s2_sos(mutant_sos));

  logic started = 1'b0;
  always @(posedge clk) started <= 1'b1;
  always @* if (!started) assume (!func_rst_n);

  // stage2_sos is read only together with stage2_strobe
  always @* if (started) begin
    assert (gold_observed == mutant_observed);
    assert (!gold_strobe || gold_sos == mutant_sos);
  end
endmodule
