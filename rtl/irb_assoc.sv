// =============================================================================
// irb_assoc.sv  Association array of the track slots
// =============================================================================

module irb_assoc #(
  parameter int N_SLOTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // descriptor and horizon from the detector
  input  logic        desc_valid,
  input  logic [23:0] desc_arrival,
  input  logic [7:0]  desc_width,
  input  logic [15:0] desc_peak,
  input  logic        run_open,
  input  logic [23:0] run_start,
  input  logic        word_strobe,
  input  logic [23:0] word_time,
  input  logic        word_active,

  // configuration
  input  logic [7:0]  win_tol,
  input  logic [3:0]  confirm_hits,
  input  logic [3:0]  drop_misses,

  // unmatched descriptor
  output logic        unm_valid,
  output logic [23:0] unm_arrival,
  output logic [7:0]  unm_width,
  output logic [15:0] unm_peak,

  // claim
  output logic        claim_taken,
  output logic [5:0]  claim_taken_slot,
  output logic        claim_valid,
  output logic [5:0]  claim_slot,
  output logic [23:0] claim_arrival,
  output logic [21:0] claim_pri,
  output logic [7:0]  claim_width,

  // spawn handshake
  input  logic        spawn_req,
  input  logic [27:0] spawn_centre,
  input  logic [21:0] spawn_pri,
  input  logic [7:0]  spawn_width,
  output logic        spawn_ack,
  output logic        spawn_full,
  output logic [5:0]  spawn_slot,

  // stale drop
  input  logic        drop_req,
  input  logic [5:0]  drop_slot,

  // slot read port of the predictor
  input  logic [5:0]  pred_rd_slot,
  output logic        pred_rd_valid,
  output logic        pred_rd_confirmed,
  output logic [27:0] pred_rd_centre,
  output logic [21:0] pred_rd_pri,
  output logic [7:0]  pred_rd_width,
  output logic [3:0]  pred_rd_hits,
  output logic [3:0]  pred_rd_misses,

  // slot read port of the record readout
  input  logic [5:0]  rec_rd_slot,
  output logic        rec_rd_valid,
  output logic        rec_rd_confirmed,
  output logic [27:0] rec_rd_centre,
  output logic [21:0] rec_rd_pri,
  output logic [7:0]  rec_rd_width,
  output logic [3:0]  rec_rd_hits,
  output logic [3:0]  rec_rd_misses,

  // status
  output logic [7:0]  n_valid,
  output logic [7:0]  n_confirmed
);

  typedef logic [N_SLOTS-1:0] slot_vector_t;

  // ---------------------------------------------------------------------------
  // Slot vector functions
  // ---------------------------------------------------------------------------
  // Lowest set bit as a one-hot vector, with a log-depth prefix OR.
  function automatic slot_vector_t lowest_one(input slot_vector_t request);
    slot_vector_t below;
    below = request << 1;
    for (int step = 1; step < N_SLOTS; step = step * 2) begin
      below = below | (below << step);
    end
    return request & ~below;
  endfunction

  function automatic logic [5:0] slot_index(input slot_vector_t one_hot);
    logic [5:0] index;
    index = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      index = index | ({6{one_hot[slot]}} & 6'(slot));
    end
    return index;
  endfunction

  function automatic logic [7:0] population(input slot_vector_t bits);
    logic [7:0] level [64];
    for (int slot = 0; slot < 64; slot++) begin
      level[slot] = (slot < N_SLOTS) ? {7'b0, bits[slot]} : 8'd0;
    end
    for (int span = 32; span >= 1; span = span / 2) begin
      for (int slot = 0; slot < span; slot++) begin
        level[slot] = level[2 * slot] + level[2 * slot + 1];
      end
    end
    return level[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Slot state and compare results
  // ---------------------------------------------------------------------------
  slot_vector_t slot_valid;
  slot_vector_t slot_confirmed;
  slot_vector_t slot_match;
  slot_vector_t slot_closing;
  logic [27:0]  slot_centre [N_SLOTS];
  logic [21:0]  slot_pri    [N_SLOTS];
  logic [3:0]   slot_hits   [N_SLOTS];
  logic [3:0]   slot_misses [N_SLOTS];
  logic [7:0]   slot_width  [N_SLOTS];

  slot_vector_t slot_spawn;
  slot_vector_t slot_drop;

  // ---------------------------------------------------------------------------
  // Descriptor input register (fan-out to the slots)
  // ---------------------------------------------------------------------------
  logic        stage1_valid;
  logic [23:0] stage1_arrival;
  logic [7:0]  stage1_width;
  logic [15:0] stage1_peak;
  logic [23:0] window_start;
  logic [23:0] window_end;
  logic        window_crossing;
  logic [23:0] arrival_start;
  logic [23:0] arrival_end;

  assign arrival_start = desc_arrival - {16'd0, win_tol};
  assign arrival_end   = desc_arrival + {16'd0, win_tol};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_arrival  <= '0;
      stage1_width    <= '0;
      stage1_peak     <= '0;
      window_start    <= '0;
      window_end      <= '0;
      window_crossing <= 1'b0;
    end else if (desc_valid) begin
      stage1_arrival  <= desc_arrival;
      stage1_width    <= desc_width;
      stage1_peak     <= desc_peak;
      window_start    <= arrival_start;
      window_end      <= arrival_end;
      window_crossing <= (arrival_start[23:9] != arrival_end[23:9]);
    end
  end

  // ---------------------------------------------------------------------------
  // Cycle-3 word register (fan-out to the slots)
  // ---------------------------------------------------------------------------
  logic        word_strobe_q;
  logic        word_active_q;
  logic [23:0] word_start;
  logic [23:0] word_end;
  logic [23:0] word_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_strobe_q <= 1'b0;
    end else begin
      word_strobe_q <= word_strobe;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_active_q <= 1'b0;
      word_start    <= '0;
      word_end      <= '0;
      word_last     <= '0;
    end else if (word_strobe) begin
      word_active_q <= word_active;
      word_start    <= word_time + {16'd0, win_tol};
      word_end      <= word_time - {16'd0, win_tol};
      word_last     <= word_time;
    end
  end

  // ---------------------------------------------------------------------------
  // Horizon
  // ---------------------------------------------------------------------------
  // Descriptors in flight are older than the open run, which is older than
  // the cycle-3 word, so the oldest time is found by priority and not by
  // compare. The run start is held for two cycles after run_open falls, which
  // covers a gap before the detector pulses desc_valid.
  logic        stage2_valid;
  logic [23:0] stage2_arrival;
  logic [1:0]  run_linger;
  logic [23:0] run_start_q;
  logic [23:0] horizon;
  logic [23:0] close_limit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_linger  <= '0;
      run_start_q <= '0;
    end else begin
      run_linger <= {run_linger[0], run_open};
      if (run_open) begin
        run_start_q <= run_start;
      end
    end
  end

  always_comb begin
    if (stage2_valid) begin
      horizon = stage2_arrival;
    end else if (stage1_valid) begin
      horizon = stage1_arrival;
    end else if (desc_valid) begin
      horizon = desc_arrival;
    end else if (|run_linger) begin
      horizon = run_start_q;
    end else if (run_open) begin
      horizon = run_start;
    end else if (word_strobe) begin
      horizon = word_time;
    end else begin
      horizon = word_last;
    end
  end

  // A window closes when c + WIN_TOL < H - 2, that is when c < H - 2 - WIN_TOL.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_limit <= '0;
    end else begin
      close_limit <= horizon - {16'd0, win_tol} - 24'd2;
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  // Every slot sums its own claim and close update, so any number of windows
  // close in one cycle beside a claim.
  slot_vector_t claim_pick;
  slot_vector_t claim_select;
  logic         claim_active;
  logic [7:0]   stage2_width;
  logic [15:0]  stage2_peak;
  logic [3:0]   drop_limit;
  logic [8:0]   slot_error [N_SLOTS];
  logic [21:0]  claim_pri_new;

  assign drop_limit = (drop_misses == 4'd0) ? 4'd1 : drop_misses;

  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : gen_slot
    irb_slot u_slot (
      .clk             (clk),
      .rst_n           (rst_n),
      .start_high      (window_start[23:9]),
      .start_low       (window_start[8:0]),
      .end_high        (window_end[23:9]),
      .end_low         (window_end[8:0]),
      .crossing        (window_crossing),
      .compare_valid   (stage1_valid),
      .compare_arrival (stage1_arrival[8:0]),
      .pick            (claim_pick[slot]),
      .word_strobe     (word_strobe_q),
      .word_active     (word_active_q),
      .word_start      (word_start),
      .word_end        (word_end),
      .close_limit     (close_limit),
      .claim           (claim_select[slot]),
      .claim_arrival   (stage2_arrival),
      .claim_pri       (claim_pri_new),
      .claim_width     (stage2_width),
      .confirm_hits    (confirm_hits),
      .spawn           (slot_spawn[slot]),
      .spawn_centre    (spawn_centre),
      .spawn_pri       (spawn_pri),
      .spawn_width     (spawn_width),
      .drop            (slot_drop[slot]),
      .drop_limit      (drop_limit),
      .valid           (slot_valid[slot]),
      .confirmed       (slot_confirmed[slot]),
      .centre          (slot_centre[slot]),
      .pri             (slot_pri[slot]),
      .hits            (slot_hits[slot]),
      .misses          (slot_misses[slot]),
      .width           (slot_width[slot]),
      .closing         (slot_closing[slot]),
      .match           (slot_match[slot]),
      .error           (slot_error[slot])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1: claim pick
  // ---------------------------------------------------------------------------
  // The lowest matching slot is picked and registered in claim_select. A
  // slot that is closed or dropped in the picking cycle takes no part,
  // because its match was found with the old centre. A spawn writes a free
  // slot, which never matches.
  slot_vector_t claim_candidates;
  logic         claim_any;

  always_comb begin
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      slot_drop[slot] = drop_req && (drop_slot == 6'(slot));
    end
  end

  assign claim_candidates = slot_match & ~slot_closing & ~slot_drop;
  assign claim_any        = |claim_candidates;
  assign claim_pick       = stage1_valid ? lowest_one(claim_candidates) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      claim_active <= 1'b0;
      claim_select <= '0;
    end else begin
      stage2_valid <= stage1_valid;
      claim_active <= stage1_valid & claim_any;
      claim_select <= claim_pick;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_arrival <= '0;
      stage2_width   <= '0;
      stage2_peak    <= '0;
    end else if (stage1_valid) begin
      stage2_arrival <= stage1_arrival;
      stage2_width   <= stage1_width;
      stage2_peak    <= stage1_peak;
    end
  end

  // ---------------------------------------------------------------------------
  // Spawn handshake
  // ---------------------------------------------------------------------------
  // The spawn waits while a claim is written and while its record goes out,
  // so that the claim record is written first.
  slot_vector_t free_first;
  logic         free_any;

  assign free_first = lowest_one(~slot_valid);
  assign free_any   = |(~slot_valid);
  assign spawn_ack  = spawn_req && !claim_active && !claim_valid && free_any;
  assign spawn_full = spawn_req && !claim_active && !claim_valid && !free_any;
  assign spawn_slot = slot_index(free_first);
  assign slot_spawn = {N_SLOTS{spawn_ack}} & free_first;

  // ---------------------------------------------------------------------------
  // Claimed pri
  // ---------------------------------------------------------------------------
  // The picked slot's pri and error are selected in stage 1, so that the new
  // pri is one adder away from the stage-2 registers.
  logic [21:0] pick_pri;
  logic [8:0]  pick_error;
  logic [21:0] claimed_pri;
  logic [8:0]  claimed_error;

  always_comb begin
    pick_pri   = '0;
    pick_error = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      pick_pri   = pick_pri   | ({22{claim_pick[slot]}} & slot_pri[slot]);
      pick_error = pick_error | ({9{claim_pick[slot]}} & slot_error[slot]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed_pri   <= '0;
      claimed_error <= '0;
    end else if (stage1_valid) begin
      claimed_pri   <= pick_pri;
      claimed_error <= pick_error;
    end
  end

  assign claim_pri_new = claimed_pri + {{11{claimed_error[8]}}, claimed_error, 2'b00};

  // ---------------------------------------------------------------------------
  // Claim and unmatched outputs
  // ---------------------------------------------------------------------------
  logic unmatched;

  assign unmatched = stage2_valid & !claim_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      unm_valid   <= 1'b0;
    end else begin
      claim_valid <= claim_active;
      unm_valid   <= unmatched;
    end
  end

  // The selected slot takes its claim in this cycle, one cycle ahead of the
  // claim's record write.
  assign claim_taken      = claim_active;
  assign claim_taken_slot = slot_index(claim_select);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_slot    <= '0;
      claim_arrival <= '0;
      claim_pri     <= '0;
      claim_width   <= '0;
    end else if (claim_active) begin
      claim_slot    <= claim_taken_slot;
      claim_arrival <= stage2_arrival;
      claim_pri     <= claim_pri_new;
      claim_width   <= stage2_width;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unm_arrival <= '0;
      unm_width   <= '0;
      unm_peak    <= '0;
    end else if (unmatched) begin
      unm_arrival <= stage2_arrival;
      unm_width   <= stage2_width;
      unm_peak    <= stage2_peak;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot read ports
  // ---------------------------------------------------------------------------
  always_comb begin
    pred_rd_valid     = 1'b0;
    pred_rd_confirmed = 1'b0;
    pred_rd_centre    = '0;
    pred_rd_pri       = '0;
    pred_rd_width     = '0;
    pred_rd_hits      = '0;
    pred_rd_misses    = '0;
    rec_rd_valid      = 1'b0;
    rec_rd_confirmed  = 1'b0;
    rec_rd_centre     = '0;
    rec_rd_pri        = '0;
    rec_rd_width      = '0;
    rec_rd_hits       = '0;
    rec_rd_misses     = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      if (pred_rd_slot == 6'(slot)) begin
        pred_rd_valid     = slot_valid[slot];
        pred_rd_confirmed = slot_confirmed[slot];
        pred_rd_centre    = slot_centre[slot];
        pred_rd_pri       = slot_pri[slot];
        pred_rd_width     = slot_width[slot];
        pred_rd_hits      = slot_hits[slot];
        pred_rd_misses    = slot_misses[slot];
      end
      if (rec_rd_slot == 6'(slot)) begin
        rec_rd_valid     = slot_valid[slot];
        rec_rd_confirmed = slot_confirmed[slot];
        rec_rd_centre    = slot_centre[slot];
        rec_rd_pri       = slot_pri[slot];
        rec_rd_width     = slot_width[slot];
        rec_rd_hits      = slot_hits[slot];
        rec_rd_misses    = slot_misses[slot];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Track counts
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_valid     <= '0;
      n_confirmed <= '0;
    end else begin
      n_valid     <= population(slot_valid);
      n_confirmed <= population(slot_valid & slot_confirmed);
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  // stage1_valid is desc_valid one cycle late and is cleared by reset.
  issue_rule_check: assert property (@(posedge clk) !(desc_valid && stage1_valid));

endmodule
