// ============================================================================
// irb_core.sv  Lawton-IRB core logic and video pipeline
// ============================================================================

module irb_core #(
  parameter int N_SLOTS = 24
) (
  input  logic        clk,
  input  logic        smp_clk,
  input  logic        tck,
  input  logic        rst_n,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // Video
  input  logic [15:0] vin_data,
  input  logic        vin_sos,
  input  logic        vin_valid,
  output logic [15:0] vout_data,
  output logic        vout_sos,
  output logic        vout_valid,
  output logic        vout_clk,

  // SPI
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // JTAG
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  // ==========================================================================
  // Resets and test control
  // ==========================================================================

  logic clk_rst_n;
  logic smp_rst_n;

  irb_rst u_rst (
    .clk       (clk),
    .smp_clk   (smp_clk),
    .rst_n_pad (rst_n),
    .test_mode (test_mode),
    .clk_rst_n (clk_rst_n),
    .smp_rst_n (smp_rst_n)
  );

  logic       mbist_mode_tck;
  logic       mbist_start_tck;
  logic       scan_quiet;
  logic       mbist_mode;
  logic       mbist_start;
  logic       mbist_done;
  logic       mbist_pass;
  logic [9:0] mbist_fail;

  irb_tap u_tap (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .test_mode   (test_mode),
    .mbist_mode  (mbist_mode_tck),
    .mbist_start (mbist_start_tck),
    .scan_quiet  (scan_quiet),
    .mbist_done  (mbist_done),
    .mbist_pass  (mbist_pass),
    .mbist_fail  (mbist_fail)
  );

  logic [15:0] func_vout_data;
  logic        func_vout_sos;
  logic        func_vout_valid;
  logic        func_spi_miso;
  logic [7:0]  scan_in_unused;

  // The scan-in buffer outputs stay open here for the chain stitcher
  irb_testctl u_testctl (
    .clk             (clk),
    .clk_rst_n       (clk_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_quiet      (scan_quiet),
    .mbist_mode_tck  (mbist_mode_tck),
    .mbist_start_tck (mbist_start_tck),
    .mbist_mode      (mbist_mode),
    .mbist_start     (mbist_start),
    .vin_data_pad    (vin_data),
    .scan_in         (scan_in_unused),
    .func_vout_data  (func_vout_data),
    .func_vout_sos   (func_vout_sos),
    .func_vout_valid (func_vout_valid),
    .func_vout_clk   (smp_clk),
    .func_spi_miso   (func_spi_miso),
    .vout_data_pad   (vout_data),
    .vout_sos_pad    (vout_sos),
    .vout_valid_pad  (vout_valid),
    .vout_clk_pad    (vout_clk),
    .spi_miso_pad    (spi_miso)
  );

  // --------------------------------------------------------------------------
  // MBIST engine and BIST bus
  // --------------------------------------------------------------------------

  logic       bist_mode;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_wdata;
  logic       bist_cmp;
  logic       bist_exp;
  logic       bist_port_b;
  logic [9:0] bist_ready;
  logic [9:0] bist_err;

  irb_mbist u_mbist (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .mbist_mode  (mbist_mode),
    .mbist_start (mbist_start),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready),
    .bist_err    (bist_err),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .fail        (mbist_fail)
  );

  // --------------------------------------------------------------------------
  // Functional reset
  // --------------------------------------------------------------------------

  logic func_release;
  logic func_rst_n;

  // Released from a flop so that no glitch of the ready bits reaches a reset
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      func_release <= 1'b0;
    end else begin
      func_release <= !bist_mode && (&bist_ready);
    end
  end

  // In test mode the reset pin drives the functional reset directly
  assign func_rst_n = test_mode ? clk_rst_n : func_release;

  // ==========================================================================
  // Registers and SPI
  // ==========================================================================

  logic        reg_wr;
  logic        reg_rd;
  logic        reg_rd_end;
  logic [6:0]  reg_addr;
  logic [15:0] reg_wdata;
  logic [15:0] reg_rdata;

  irb_spi u_spi (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (func_spi_miso),
    .reg_wr     (reg_wr),
    .reg_rd     (reg_rd),
    .reg_rd_end (reg_rd_end),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
  );

  logic        det_en;
  logic        blank_en;
  logic        pred_en;
  logic        trk_en;
  logic [15:0] threshold;
  logic [7:0]  win_tol;
  logic [15:0] spawn_thr;
  logic [3:0]  confirm_hits;
  logic [3:0]  drop_misses;
  logic [7:0]  guard;
  logic [7:0]  decay_sweeps;
  logic [14:0] stale_limit;
  logic [3:0]  hist_shift;
  logic [7:0]  min_bin;
  logic [5:0]  rec_sel;
  logic        rec_load;
  logic [63:0] rec_data;
  logic        time_load;
  logic [23:0] time_value;
  logic [23:0] time_base;
  logic        vin_overflow;
  logic        vout_underflow;
  logic        queue_drop_evt;
  logic        spawn_skip_evt;
  logic        pred_late_evt;
  logic        fill_done;
  logic        hist_ready;
  logic [7:0]  n_valid;
  logic [7:0]  n_confirmed;
  logic [23:0] sweep_period;
  logic [8:0]  queue_count;
  logic [15:0] drop_count;
  logic [15:0] skip_count;
  logic        drop_count_clear;
  logic        skip_count_clear;

  irb_regs #(
    .N_SLOTS (N_SLOTS)
  ) u_regs (
    .clk              (clk),
    .rst_n            (clk_rst_n),
    .reg_wr           (reg_wr),
    .reg_rd           (reg_rd),
    .reg_rd_end       (reg_rd_end),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .det_en           (det_en),
    .blank_en         (blank_en),
    .pred_en          (pred_en),
    .trk_en           (trk_en),
    .threshold        (threshold),
    .win_tol          (win_tol),
    .spawn_thr        (spawn_thr),
    .confirm_hits     (confirm_hits),
    .drop_misses      (drop_misses),
    .guard            (guard),
    .decay_sweeps     (decay_sweeps),
    .stale_limit      (stale_limit),
    .hist_shift       (hist_shift),
    .min_bin          (min_bin),
    .rec_sel          (rec_sel),
    .rec_load         (rec_load),
    .rec_data         (rec_data),
    .time_now         (time_base),
    .time_load        (time_load),
    .time_value       (time_value),
    .drop_count       (drop_count),
    .skip_count       (skip_count),
    .drop_count_clear (drop_count_clear),
    .skip_count_clear (skip_count_clear),
    .vin_overflow     (vin_overflow),
    .vout_underflow   (vout_underflow),
    .queue_drop_evt   (queue_drop_evt),
    .spawn_skip_evt   (spawn_skip_evt),
    .pred_late_evt    (pred_late_evt),
    .init_done        (fill_done),
    .hist_ready       (hist_ready),
    .n_valid          (n_valid),
    .n_confirmed      (n_confirmed),
    .sweep_period     (sweep_period),
    .queue_count      (queue_count)
  );

  // ==========================================================================
  // Video pipeline
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Cycle 0: input FIFO read and time base
  // --------------------------------------------------------------------------

  logic        vin_read;
  logic [17:0] vin_word;
  logic        vin_empty;

  irb_vin u_vin (
    .smp_clk   (smp_clk),
    .smp_rst_n (smp_rst_n),
    .vin_data  (vin_data),
    .vin_sos   (vin_sos),
    .vin_valid (vin_valid),
    .fill_done (fill_done),
    .clk       (clk),
    .clk_rst_n (clk_rst_n),
    .rd_en     (vin_read),
    .rd_word   (vin_word),
    .rd_empty  (vin_empty),
    .ovf_flag  (vin_overflow)
  );

  logic        stage0_strobe;
  logic        stage0_sos;
  logic        stage0_valid;
  logic [15:0] stage0_sample;
  logic [23:0] stage0_time;

  // One read every second cycle at most
  assign vin_read = !vin_empty && !stage0_strobe;

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      time_base <= 24'd0;
    end else if (time_load) begin
      time_base <= time_value;
    end else if (vin_read) begin
      time_base <= time_base + 24'd1;
    end
  end

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      stage0_strobe <= 1'b0;
      stage0_sos    <= 1'b0;
      stage0_valid  <= 1'b0;
      stage0_sample <= 16'd0;
      stage0_time   <= 24'd0;
    end else begin
      stage0_strobe <= vin_read;
      if (vin_read) begin
        stage0_sos    <= vin_word[17];
        stage0_valid  <= vin_word[16];
        stage0_sample <= vin_word[15:0];
        stage0_time   <= time_base;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 1: cell index, sweep tracking, history and bitmap commands
  // --------------------------------------------------------------------------

  logic        cell_known;
  logic [11:0] cell_count;
  logic        sweep_start;
  logic        word_has_cell;
  logic [11:0] word_cell;
  logic        word_in_range;
  logic        word_ready;
  logic        word_active;
  logic        word_decay_point;
  logic [1:0]  sos_count;
  logic [23:0] sweep_time;

  // The cell saturates at 2048 and is unknown before the first sos word
  assign sweep_start      = stage0_strobe && stage0_sos;
  assign word_has_cell    = stage0_sos || cell_known;
  assign word_cell        = stage0_sos ? 12'd0 : (cell_count[11] ? 12'd2048 : cell_count + 12'd1);
  assign word_in_range    = stage0_strobe && word_has_cell && !word_cell[11];
  assign word_ready       = hist_ready || (sweep_start && (sos_count == 2'd2));
  assign word_active      = word_in_range && stage0_valid && word_ready;
  assign hist_ready       = (sos_count == 2'd3);

  // Decay point: cell 2048 of a sweep, or a sos word that ends a shorter one
  assign word_decay_point = stage0_strobe && cell_known && (stage0_sos ? !cell_count[11] : (cell_count == 12'd2047));

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      cell_known <= 1'b0;
      cell_count <= 12'd0;
    end else if (stage0_strobe) begin
      cell_known <= word_has_cell;
      cell_count <= word_cell;
    end
  end

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      sos_count    <= 2'd0;
      sweep_time   <= 24'd0;
      sweep_period <= 24'd0;
    end else if (sweep_start) begin
      sweep_time <= stage0_time;
      if (sos_count != 2'd3) begin
        sos_count <= sos_count + 2'd1;
      end
      if (sos_count != 2'd0) begin
        sweep_period <= stage0_time - sweep_time;
      end
    end
  end

  logic        stage1_strobe;
  logic        stage1_sos;
  logic        stage1_valid;
  logic        stage1_active;
  logic        stage1_decay_point;
  logic [15:0] stage1_sample;
  logic [23:0] stage1_time;
  logic [3:0]  stage1_cell_bit;

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      stage1_strobe      <= 1'b0;
      stage1_sos         <= 1'b0;
      stage1_valid       <= 1'b0;
      stage1_active      <= 1'b0;
      stage1_decay_point <= 1'b0;
      stage1_sample      <= 16'd0;
      stage1_time        <= 24'd0;
      stage1_cell_bit    <= 4'd0;
    end else begin
      stage1_strobe      <= stage0_strobe;
      stage1_decay_point <= word_decay_point;
      if (stage0_strobe) begin
        stage1_sos      <= stage0_sos;
        stage1_valid    <= stage0_valid;
        stage1_active   <= word_active;
        stage1_sample   <= stage0_sample;
        stage1_time     <= stage0_time;
        stage1_cell_bit <= word_cell[3:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 2: read data into the wrappers' registers
  // --------------------------------------------------------------------------

  logic        stage2_strobe;
  logic        stage2_sos;
  logic        stage2_valid;
  logic        stage2_active;
  logic        stage2_decay_point;
  logic [15:0] stage2_sample;
  logic [23:0] stage2_time;
  logic [3:0]  stage2_cell_bit;

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      stage2_strobe      <= 1'b0;
      stage2_sos         <= 1'b0;
      stage2_valid       <= 1'b0;
      stage2_active      <= 1'b0;
      stage2_decay_point <= 1'b0;
      stage2_sample      <= 16'd0;
      stage2_time        <= 24'd0;
      stage2_cell_bit    <= 4'd0;
    end else begin
      stage2_strobe      <= stage1_strobe;
      stage2_decay_point <= stage1_decay_point;
      if (stage1_strobe) begin
        stage2_sos      <= stage1_sos;
        stage2_valid    <= stage1_valid;
        stage2_active   <= stage1_active;
        stage2_sample   <= stage1_sample;
        stage2_time     <= stage1_time;
        stage2_cell_bit <= stage1_cell_bit;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 3: detector, association and track events
  // --------------------------------------------------------------------------

  logic sos_evt;
  logic decay_point_evt;

  assign sos_evt         = stage2_strobe && stage2_sos;
  assign decay_point_evt = stage2_decay_point;

  logic        stage3_strobe;
  logic        stage3_sos;
  logic        stage3_valid;
  logic        stage3_active;
  logic [15:0] stage3_sample;

  always_ff @(posedge clk or negedge func_rst_n) begin
    if (!func_rst_n) begin
      stage3_strobe <= 1'b0;
      stage3_sos    <= 1'b0;
      stage3_valid  <= 1'b0;
      stage3_active <= 1'b0;
      stage3_sample <= 16'd0;
    end else begin
      stage3_strobe <= stage2_strobe;
      if (stage2_strobe) begin
        stage3_sos    <= stage2_sos;
        stage3_valid  <= stage2_valid;
        stage3_active <= stage2_active;
        stage3_sample <= stage2_sample;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Cycle 5: output FIFO write
  // --------------------------------------------------------------------------

  logic        vout_write;
  logic [17:0] vout_word;

  irb_vout u_vout (
    .clk        (clk),
    .clk_rst_n  (clk_rst_n),
    .wr_en      (vout_write),
    .wr_word    (vout_word),
    .smp_clk    (smp_clk),
    .smp_rst_n  (smp_rst_n),
    .vout_data  (func_vout_data),
    .vout_sos   (func_vout_sos),
    .vout_valid (func_vout_valid),
    .unf_flag   (vout_underflow)
  );

  // Every output FIFO write comes exactly five cycles after its read
  read_to_write_latency: assert property (@(posedge clk) disable iff (!fill_done) vout_write == $past(vin_read, 5));

  // ==========================================================================
  // Datapath units
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Sweep history
  // --------------------------------------------------------------------------

  logic [15:0] previous1;
  logic [15:0] previous2;

  irb_hist u_hist (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .wrap_rst_n  (clk_rst_n),
    .test_mode   (test_mode),
    .sweep_start (sweep_start),
    .cell_access (word_in_range),
    .cell_write  (stage0_valid),
    .cell_index  (word_cell[10:0]),
    .cell_sample (stage0_sample),
    .previous1   (previous1),
    .previous2   (previous2),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[5:0]),
    .bist_err    (bist_err[5:0])
  );

  // --------------------------------------------------------------------------
  // Detector
  // --------------------------------------------------------------------------

  logic        flag;
  logic [15:0] mean;
  logic        desc_valid;
  logic [23:0] desc_arrival;
  logic [7:0]  desc_width;
  logic [15:0] desc_peak;
  logic        run_open;
  logic [23:0] run_start;

  irb_det u_det (
    .clk          (clk),
    .rst_n        (func_rst_n),
    .det_en       (det_en),
    .threshold    (threshold),
    .word_strobe  (stage2_strobe),
    .word_sos     (stage2_sos),
    .word_active  (stage2_active),
    .word_sample  (stage2_sample),
    .word_time    (stage2_time),
    .previous1    (previous1),
    .previous2    (previous2),
    .flag         (flag),
    .mean         (mean),
    .desc_valid   (desc_valid),
    .desc_arrival (desc_arrival),
    .desc_width   (desc_width),
    .desc_peak    (desc_peak),
    .run_open     (run_open),
    .run_start    (run_start)
  );

  // --------------------------------------------------------------------------
  // Association array
  // --------------------------------------------------------------------------

  logic        unm_valid;
  logic [23:0] unm_arrival;
  logic [7:0]  unm_width;
  logic [15:0] unm_peak;
  logic        claim_taken;
  logic [5:0]  claim_taken_slot;
  logic        claim_valid;
  logic [5:0]  claim_slot;
  logic [23:0] claim_arrival;
  logic [21:0] claim_pri;
  logic [7:0]  claim_width;
  logic        spawn_req;
  logic [27:0] spawn_centre;
  logic [21:0] spawn_pri;
  logic [7:0]  spawn_width;
  logic        spawn_ack;
  logic        spawn_full;
  logic [5:0]  spawn_slot;
  logic        drop_req;
  logic [5:0]  drop_slot;
  logic [5:0]  pred_rd_slot;
  logic        pred_rd_valid;
  logic        pred_rd_confirmed;
  logic [27:0] pred_rd_centre;
  logic [21:0] pred_rd_pri;
  logic [7:0]  pred_rd_width;
  logic [3:0]  unused_pred_rd_hits;
  logic [3:0]  unused_pred_rd_misses;
  logic [5:0]  rec_rd_slot;
  logic        rec_rd_valid;
  logic        rec_rd_confirmed;
  logic [27:0] unused_rec_rd_centre;
  logic [21:0] unused_rec_rd_pri;
  logic [7:0]  unused_rec_rd_width;
  logic [3:0]  rec_rd_hits;
  logic [3:0]  rec_rd_misses;

  irb_assoc #(
    .N_SLOTS (N_SLOTS)
  ) u_assoc (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .win_tol           (win_tol),
    .confirm_hits      (confirm_hits),
    .drop_misses       (drop_misses),
    .desc_valid        (desc_valid),
    .desc_arrival      (desc_arrival),
    .desc_width        (desc_width),
    .desc_peak         (desc_peak),
    .run_open          (run_open),
    .run_start         (run_start),
    .word_strobe       (stage2_strobe),
    .word_time         (stage2_time),
    .word_active       (stage2_active),
    .unm_valid         (unm_valid),
    .unm_arrival       (unm_arrival),
    .unm_width         (unm_width),
    .unm_peak          (unm_peak),
    .claim_taken       (claim_taken),
    .claim_taken_slot  (claim_taken_slot),
    .claim_valid       (claim_valid),
    .claim_slot        (claim_slot),
    .claim_arrival     (claim_arrival),
    .claim_pri         (claim_pri),
    .claim_width       (claim_width),
    .spawn_req         (spawn_req),
    .spawn_centre      (spawn_centre),
    .spawn_pri         (spawn_pri),
    .spawn_width       (spawn_width),
    .spawn_ack         (spawn_ack),
    .spawn_full        (spawn_full),
    .spawn_slot        (spawn_slot),
    .drop_req          (drop_req),
    .drop_slot         (drop_slot),
    .pred_rd_slot      (pred_rd_slot),
    .pred_rd_valid     (pred_rd_valid),
    .pred_rd_confirmed (pred_rd_confirmed),
    .pred_rd_centre    (pred_rd_centre),
    .pred_rd_pri       (pred_rd_pri),
    .pred_rd_width     (pred_rd_width),
    .pred_rd_hits      (unused_pred_rd_hits),
    .pred_rd_misses    (unused_pred_rd_misses),
    .rec_rd_slot       (rec_rd_slot),
    .rec_rd_valid      (rec_rd_valid),
    .rec_rd_confirmed  (rec_rd_confirmed),
    .rec_rd_centre     (unused_rec_rd_centre),
    .rec_rd_pri        (unused_rec_rd_pri),
    .rec_rd_width      (unused_rec_rd_width),
    .rec_rd_hits       (rec_rd_hits),
    .rec_rd_misses     (rec_rd_misses),
    .n_valid           (n_valid),
    .n_confirmed       (n_confirmed)
  );

  // --------------------------------------------------------------------------
  // Track manager
  // --------------------------------------------------------------------------

  // The track manager counts the 256 fill cycles after the functional reset,
  // and the predictor fills the bitmap in step with it
  irb_trk u_trk (
    .clk              (clk),
    .rst_n            (func_rst_n),
    .wrap_rst_n       (clk_rst_n),
    .test_mode        (test_mode),
    .fill_done        (fill_done),
    .trk_en           (trk_en),
    .spawn_thr        (spawn_thr),
    .decay_sweeps     (decay_sweeps),
    .stale_limit      (stale_limit),
    .hist_shift       (hist_shift),
    .min_bin          (min_bin),
    .sos_evt          (sos_evt),
    .decay_point_evt  (decay_point_evt),
    .now              (stage2_time),
    .unm_valid        (unm_valid),
    .unm_arrival      (unm_arrival),
    .unm_width        (unm_width),
    .unm_peak         (unm_peak),
    .claim_taken      (claim_taken),
    .claim_taken_slot (claim_taken_slot),
    .claim_valid      (claim_valid),
    .claim_slot       (claim_slot),
    .claim_arrival    (claim_arrival),
    .claim_pri        (claim_pri),
    .claim_width      (claim_width),
    .spawn_req        (spawn_req),
    .spawn_centre     (spawn_centre),
    .spawn_pri        (spawn_pri),
    .spawn_width      (spawn_width),
    .spawn_ack        (spawn_ack),
    .spawn_full       (spawn_full),
    .spawn_slot       (spawn_slot),
    .drop_req         (drop_req),
    .drop_slot        (drop_slot),
    .rec_rd_slot      (rec_rd_slot),
    .rec_rd_valid     (rec_rd_valid),
    .rec_rd_confirmed (rec_rd_confirmed),
    .rec_rd_hits      (rec_rd_hits),
    .rec_rd_misses    (rec_rd_misses),
    .rec_sel          (rec_sel),
    .rec_load         (rec_load),
    .rec_data         (rec_data),
    .drop_count_clear (drop_count_clear),
    .skip_count_clear (skip_count_clear),
    .drop_count       (drop_count),
    .skip_count       (skip_count),
    .queue_count      (queue_count),
    .queue_drop_evt   (queue_drop_evt),
    .spawn_skip_evt   (spawn_skip_evt),
    .bist_mode        (bist_mode),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_wdata       (bist_wdata),
    .bist_cmp         (bist_cmp),
    .bist_exp         (bist_exp),
    .bist_port_b      (bist_port_b),
    .bist_ready       (bist_ready[8:6]),
    .bist_err         (bist_err[8:6])
  );

  // --------------------------------------------------------------------------
  // Predictor
  // --------------------------------------------------------------------------

  logic predict_bit;
  logic bitmap_read;

  assign bitmap_read = word_in_range && (word_cell[3:0] == 4'd0);

  irb_pred #(
    .N_SLOTS (N_SLOTS)
  ) u_pred (
    .clk               (clk),
    .rst_n             (func_rst_n),
    .wrap_rst_n        (clk_rst_n),
    .test_mode         (test_mode),
    .fill_done         (fill_done),
    .sweep_start       (sweep_start),
    .sweep_time        (sweep_time),
    .sweep_period      (sweep_period),
    .guard             (guard),
    .bitmap_read       (bitmap_read),
    .bitmap_word       (word_cell[10:4]),
    .cell_strobe       (stage2_strobe),
    .cell_bit          (stage2_cell_bit),
    .predict_bit       (predict_bit),
    .pred_rd_slot      (pred_rd_slot),
    .pred_rd_valid     (pred_rd_valid),
    .pred_rd_confirmed (pred_rd_confirmed),
    .pred_rd_centre    (pred_rd_centre),
    .pred_rd_pri       (pred_rd_pri),
    .pred_rd_width     (pred_rd_width),
    .pred_late_evt     (pred_late_evt),
    .bist_mode         (bist_mode),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_wdata        (bist_wdata),
    .bist_cmp          (bist_cmp),
    .bist_exp          (bist_exp),
    .bist_port_b       (bist_port_b),
    .bist_ready        (bist_ready[9]),
    .bist_err          (bist_err[9])
  );

  // --------------------------------------------------------------------------
  // Blanker
  // --------------------------------------------------------------------------

  irb_blank u_blank (
    .clk         (clk),
    .rst_n       (func_rst_n),
    .blank_en    (blank_en),
    .pred_en     (pred_en),
    .word_strobe (stage3_strobe),
    .word_sos    (stage3_sos),
    .word_valid  (stage3_valid),
    .word_active (stage3_active),
    .word_sample (stage3_sample),
    .flag        (flag),
    .mean        (mean),
    .predict_bit (predict_bit),
    .out_write   (vout_write),
    .out_word    (vout_word)
  );

endmodule
