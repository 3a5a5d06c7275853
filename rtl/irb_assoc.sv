// =============================================================================
// irb_assoc.sv  Association array of the track slots
// =============================================================================

module irb_assoc #(
  parameter int N_SLOTS = 32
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
  // Slot vector helpers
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
  slot_vector_t slot_single;
  slot_vector_t slot_seen;
  slot_vector_t slot_dirty;
  slot_vector_t slot_match;
  slot_vector_t slot_close;
  logic [27:0]  slot_centre [N_SLOTS];
  logic [21:0]  slot_pri    [N_SLOTS];
  logic [3:0]   slot_hits   [N_SLOTS];
  logic [3:0]   slot_misses [N_SLOTS];
  logic [7:0]   slot_width  [N_SLOTS];

  slot_vector_t slot_write;
  slot_vector_t slot_write_track;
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
  logic        next_valid;
  logic        next_single;
  logic [27:0] next_centre;
  logic [3:0]  next_misses;
  logic [21:0] next_pri;
  logic [3:0]  next_hits;
  logic        next_confirmed;
  logic [7:0]  next_width;

  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : gen_slot
    irb_slot u_slot (
      .clk             (clk),
      .rst_n           (rst_n),
      .start_high      (window_start[23:9]),
      .start_low       (window_start[8:0]),
      .end_high        (window_end[23:9]),
      .end_low         (window_end[8:0]),
      .crossing        (window_crossing),
      .word_strobe     (word_strobe_q),
      .word_active     (word_active_q),
      .word_start      (word_start),
      .word_end        (word_end),
      .close_limit     (close_limit),
      .write           (slot_write[slot]),
      .write_track     (slot_write_track[slot]),
      .drop            (slot_drop[slot]),
      .next_valid      (next_valid),
      .next_single     (next_single),
      .next_centre     (next_centre),
      .next_misses     (next_misses),
      .next_pri        (next_pri),
      .next_hits       (next_hits),
      .next_confirmed  (next_confirmed),
      .next_width      (next_width),
      .valid           (slot_valid[slot]),
      .confirmed       (slot_confirmed[slot]),
      .centre          (slot_centre[slot]),
      .pri             (slot_pri[slot]),
      .hits            (slot_hits[slot]),
      .misses          (slot_misses[slot]),
      .width           (slot_width[slot]),
      .single          (slot_single[slot]),
      .seen            (slot_seen[slot]),
      .dirty           (slot_dirty[slot]),
      .match           (slot_match[slot]),
      .close           (slot_close[slot])
    );
  end

  // ---------------------------------------------------------------------------
  // Stage 1 and close pick
  // ---------------------------------------------------------------------------
  // One slot is written through the shared datapath in each cycle. The slot is
  // picked a cycle ahead into update_select: the lowest matching slot when a
  // descriptor is in stage 1 and matches, otherwise the lowest slot whose
  // window is due to close. Slots written or dropped in the picking cycle take
  // no part, so the picked slot is unchanged when it is written. A spawn
  // writes a free slot, which has no window to close.
  logic         claim_active;
  logic         close_go;
  logic         spawn_go;
  slot_vector_t update_select;
  logic         update_claim;
  logic         update_close;
  slot_vector_t free_first;
  slot_vector_t claim_candidates;
  slot_vector_t close_candidates;
  slot_vector_t claim_first;
  logic [8:0]   claim_centre_low;
  logic [8:0]   stage2_centre_low;
  logic [8:0]   stage2_end_low;
  logic         claim_any;
  logic         claim_found;
  logic [7:0]   stage2_width;
  logic [15:0]  stage2_peak;

  always_comb begin
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      slot_drop[slot] = drop_req && (drop_slot == 6'(slot));
    end
  end

  assign claim_candidates = slot_match & ~slot_drop & ~({N_SLOTS{close_go}} & update_select);
  assign claim_any        = |claim_candidates;
  assign claim_first      = lowest_one(claim_candidates);

  always_comb begin
    claim_centre_low = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      claim_centre_low = claim_centre_low | ({9{claim_first[slot]}} & slot_centre[slot][12:4]);
    end
  end

  assign close_candidates = slot_close & ~({N_SLOTS{claim_active | close_go}} & update_select) & ~slot_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_arrival    <= '0;
      stage2_width      <= '0;
      stage2_peak       <= '0;
      stage2_centre_low <= '0;
      stage2_end_low    <= '0;
      claim_found       <= 1'b0;
    end else if (stage1_valid) begin
      stage2_arrival    <= stage1_arrival;
      stage2_width      <= stage1_width;
      stage2_peak       <= stage1_peak;
      stage2_centre_low <= claim_centre_low;
      stage2_end_low    <= window_end[8:0];
      claim_found       <= claim_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_select <= '0;
      update_claim  <= 1'b0;
      update_close  <= 1'b0;
    end else if (stage1_valid && claim_any) begin
      update_select <= claim_first;
      update_claim  <= 1'b1;
      update_close  <= 1'b0;
    end else begin
      update_select <= lowest_one(close_candidates);
      update_claim  <= 1'b0;
      update_close  <= |close_candidates;
    end
  end

  assign claim_active = update_claim;
  assign close_go     = update_close;

  // ---------------------------------------------------------------------------
  // Spawn handshake
  // ---------------------------------------------------------------------------
  logic free_any;
  logic bus_open;

  assign free_first = lowest_one(~slot_valid);
  assign free_any   = |(~slot_valid);
  assign bus_open   = !claim_active && !close_go && !claim_valid;
  assign spawn_ack  = spawn_req && bus_open && free_any;
  assign spawn_full = spawn_req && bus_open && !free_any;
  assign spawn_slot = slot_index(free_first);
  assign spawn_go   = spawn_ack;

  // ---------------------------------------------------------------------------
  // Write enables
  // ---------------------------------------------------------------------------
  assign slot_write_track = ({N_SLOTS{claim_active}} & update_select) |
                            ({N_SLOTS{spawn_go}} & free_first);
  assign slot_write       = slot_write_track | ({N_SLOTS{close_go}} & update_select);

  // ---------------------------------------------------------------------------
  // Shared slot read for claim and close
  // ---------------------------------------------------------------------------
  logic [27:0]  update_centre;
  logic [21:0]  update_pri;
  logic [3:0]   update_hits;
  logic [3:0]   update_misses;
  logic         update_confirmed;
  logic         update_single;
  logic         update_seen;
  logic         update_dirty;

  always_comb begin
    update_centre    = '0;
    update_pri       = '0;
    update_hits      = '0;
    update_misses    = '0;
    update_confirmed = 1'b0;
    update_single    = 1'b0;
    update_seen      = 1'b0;
    update_dirty     = 1'b0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      update_centre    = update_centre    | ({28{update_select[slot]}} & slot_centre[slot]);
      update_pri       = update_pri       | ({22{update_select[slot]}} & slot_pri[slot]);
      update_hits      = update_hits      | ({4{update_select[slot]}} & slot_hits[slot]);
      update_misses    = update_misses    | ({4{update_select[slot]}} & slot_misses[slot]);
      update_confirmed = update_confirmed | (update_select[slot] & slot_confirmed[slot]);
      update_single    = update_single    | (update_select[slot] & slot_single[slot]);
      update_seen      = update_seen      | (update_select[slot] & slot_seen[slot]);
      update_dirty     = update_dirty     | (update_select[slot] & slot_dirty[slot]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: claim update
  // ---------------------------------------------------------------------------
  // The claimed slot's offset in its window x = t + WIN_TOL - c lies from 0
  // to 2 * WIN_TOL, so it is found from nine registered bits while the slot
  // fields pass the select, and err * 4 = 4 * x - 4 * WIN_TOL takes no sign
  // extension. The new centre t + pri + 4 * err is summed with two carry-save
  // rows.
  logic [8:0]  offset;
  logic [10:0] tolerance_step;
  logic [27:0] offset_term;
  logic [27:0] tolerance_term;
  logic [27:0] centre_base;
  logic [27:0] centre_pri;
  logic [27:0] first_sum;
  logic [27:0] first_carry;
  logic [27:0] centre_sum;
  logic [27:0] centre_carry;
  logic [27:0] claim_centre;
  logic [21:0] pri_sum;
  logic [21:0] pri_carry;
  logic [21:0] claim_pri_new;
  logic [3:0]  claim_hits;
  logic        claim_confirmed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tolerance_step <= '0;
    end else begin
      tolerance_step <= 11'd0 - {1'b0, win_tol, 2'b00};
    end
  end

  assign offset         = stage2_end_low - stage2_centre_low;
  assign offset_term    = update_single ? {17'd0, offset, 2'b00} : 28'd0;
  assign tolerance_term = update_single ? {{17{tolerance_step[10]}}, tolerance_step} : 28'd0;
  assign centre_base    = {stage2_arrival, 4'b0000};
  assign centre_pri     = {6'd0, update_pri};

  assign first_sum    = centre_base ^ centre_pri ^ offset_term;
  assign first_carry  = ((centre_base & centre_pri) | (centre_base & offset_term) | (centre_pri & offset_term)) << 1;
  assign centre_sum   = first_sum ^ first_carry ^ tolerance_term;
  assign centre_carry = ((first_sum & first_carry) | (first_sum & tolerance_term) | (first_carry & tolerance_term)) << 1;
  assign claim_centre = centre_sum + centre_carry;

  assign pri_sum       = update_pri ^ offset_term[21:0] ^ tolerance_term[21:0];
  assign pri_carry     = ((update_pri & offset_term[21:0]) | (update_pri & tolerance_term[21:0]) |
                          (offset_term[21:0] & tolerance_term[21:0])) << 1;
  assign claim_pri_new = pri_sum + pri_carry;

  assign claim_hits      = (update_hits == 4'd15) ? 4'd15 : update_hits + 4'd1;
  assign claim_confirmed = update_confirmed | (claim_hits >= confirm_hits);

  // ---------------------------------------------------------------------------
  // Close update
  // ---------------------------------------------------------------------------
  logic        close_miss;
  logic [3:0]  close_misses;
  logic [3:0]  drop_limit;
  logic        close_drop;
  logic [27:0] close_centre;

  assign close_miss   = update_seen & !update_dirty;
  assign close_misses = (close_miss && update_misses != 4'd15) ? update_misses + 4'd1 : update_misses;
  assign drop_limit   = (drop_misses == 4'd0) ? 4'd1 : drop_misses;
  assign close_drop   = close_miss & (close_misses >= drop_limit);
  assign close_centre = update_centre + {6'd0, update_pri};

  // ---------------------------------------------------------------------------
  // Write bus
  // ---------------------------------------------------------------------------
  always_comb begin
    if (claim_active) begin
      next_valid     = 1'b1;
      next_single    = 1'b1;
      next_centre    = claim_centre;
      next_misses    = 4'd0;
      next_pri       = claim_pri_new;
      next_hits      = claim_hits;
      next_confirmed = claim_confirmed;
      next_width     = stage2_width;
    end else if (close_go) begin
      next_valid     = !close_drop;
      next_single    = 1'b0;
      next_centre    = close_centre;
      next_misses    = close_misses;
      next_pri       = spawn_pri;
      next_hits      = 4'd0;
      next_confirmed = 1'b0;
      next_width     = spawn_width;
    end else begin
      next_valid     = 1'b1;
      next_single    = 1'b1;
      next_centre    = spawn_centre;
      next_misses    = 4'd0;
      next_pri       = spawn_pri;
      next_hits      = 4'd0;
      next_confirmed = 1'b0;
      next_width     = spawn_width;
    end
  end

  // ---------------------------------------------------------------------------
  // Claim and unmatched outputs
  // ---------------------------------------------------------------------------
  logic unmatched;

  assign unmatched = stage2_valid & !claim_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_valid <= 1'b0;
      unm_valid   <= 1'b0;
    end else begin
      claim_valid <= claim_active;
      unm_valid   <= unmatched;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_slot    <= '0;
      claim_arrival <= '0;
      claim_pri     <= '0;
      claim_width   <= '0;
    end else if (claim_active) begin
      claim_slot    <= slot_index(update_select);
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
