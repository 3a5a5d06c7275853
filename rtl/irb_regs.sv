// ============================================================================
// irb_regs.sv  SPI register file
// ============================================================================

module irb_regs #(
  parameter int N_SLOTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  // SPI access
  input  logic        reg_wr,
  input  logic        reg_rd,
  input  logic        reg_rd_end,
  input  logic [6:0]  reg_addr,
  input  logic [15:0] reg_wdata,
  output logic [15:0] reg_rdata,

  // Control and thresholds
  output logic        det_en,
  output logic        blank_en,
  output logic        pred_en,
  output logic        trk_en,
  output logic [15:0] threshold,
  output logic [7:0]  win_tol,
  output logic [15:0] spawn_thr,
  output logic [3:0]  confirm_hits,
  output logic [3:0]  drop_misses,
  output logic [7:0]  guard,
  output logic [7:0]  decay_sweeps,
  output logic [14:0] stale_limit,
  output logic [3:0]  hist_shift,
  output logic [7:0]  min_bin,

  // Track record readout
  output logic [5:0]  rec_sel,
  output logic        rec_load,
  input  logic [63:0] rec_data,

  // Time base preset
  input  logic [23:0] time_now,
  output logic        time_load,
  output logic [23:0] time_value,

  // Track manager counters
  input  logic [15:0] drop_count,
  input  logic [15:0] skip_count,
  output logic        drop_count_clear,
  output logic        skip_count_clear,

  // Status
  input  logic        vin_overflow,
  input  logic        vout_underflow,
  input  logic        queue_drop_evt,
  input  logic        spawn_skip_evt,
  input  logic        pred_late_evt,
  input  logic        init_done,
  input  logic        hist_ready,
  input  logic [7:0]  n_valid,
  input  logic [7:0]  n_confirmed,
  input  logic [23:0] sweep_period,
  input  logic [8:0]  queue_count
);

  // --------------------------------------------------------------------------
  // Addresses
  // --------------------------------------------------------------------------

  localparam logic [6:0] ADDR_ID         = 7'h00;
  localparam logic [6:0] ADDR_CTRL       = 7'h01;
  localparam logic [6:0] ADDR_THRESH     = 7'h02;
  localparam logic [6:0] ADDR_WIN_TOL    = 7'h03;
  localparam logic [6:0] ADDR_SPAWN_THR  = 7'h04;
  localparam logic [6:0] ADDR_TRK_CFG    = 7'h05;
  localparam logic [6:0] ADDR_GUARD      = 7'h06;
  localparam logic [6:0] ADDR_DECAY      = 7'h07;
  localparam logic [6:0] ADDR_STALE      = 7'h08;
  localparam logic [6:0] ADDR_HIST_CFG   = 7'h09;
  localparam logic [6:0] ADDR_STATUS     = 7'h10;
  localparam logic [6:0] ADDR_DROP_COUNT = 7'h11;
  localparam logic [6:0] ADDR_SKIP_COUNT = 7'h12;
  localparam logic [6:0] ADDR_TRACKS     = 7'h13;
  localparam logic [6:0] ADDR_SWEEP_LO   = 7'h14;
  localparam logic [6:0] ADDR_SWEEP_HI   = 7'h15;
  localparam logic [6:0] ADDR_QUEUE      = 7'h16;
  localparam logic [6:0] ADDR_SLOTS      = 7'h17;
  localparam logic [6:0] ADDR_REC_SEL    = 7'h18;
  localparam logic [6:0] ADDR_REC0       = 7'h19;
  localparam logic [6:0] ADDR_REC1       = 7'h1A;
  localparam logic [6:0] ADDR_REC2       = 7'h1B;
  localparam logic [6:0] ADDR_REC3       = 7'h1C;
  localparam logic [6:0] ADDR_TIME_LO    = 7'h1D;
  localparam logic [6:0] ADDR_TIME_HI    = 7'h1E;

  localparam logic [15:0] CHIP_ID = 16'h4952;

  // --------------------------------------------------------------------------
  // Read-write registers
  // --------------------------------------------------------------------------

  logic [3:0]  control;
  logic [7:0]  window_tolerance;
  logic [15:0] spawn_threshold;
  logic [7:0]  track_config;
  logic [7:0]  guard_cells;
  logic [7:0]  decay_interval;
  logic [14:0] stale_interval;
  logic [3:0]  shift;
  logic [7:0]  minimum_bin;
  logic [15:0] time_low_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control          <= 4'h0;
      threshold        <= 16'h0400;
      window_tolerance <= 8'h04;
      spawn_threshold  <= 16'h0004;
      track_config     <= 8'h43;
      guard_cells      <= 8'h02;
      decay_interval   <= 8'h10;
      stale_interval   <= 15'h0400;
      shift            <= 4'h0;
      minimum_bin      <= 8'h01;
      rec_sel          <= 6'd0;
      time_low_hold    <= 16'h0000;
    end else if (reg_wr) begin
      case (reg_addr)
        ADDR_CTRL: begin
          control <= reg_wdata[3:0];
        end
        ADDR_THRESH: begin
          threshold <= reg_wdata;
        end
        ADDR_WIN_TOL: begin
          window_tolerance <= reg_wdata[7:0];
        end
        ADDR_SPAWN_THR: begin
          spawn_threshold <= reg_wdata;
        end
        ADDR_TRK_CFG: begin
          track_config <= reg_wdata[7:0];
        end
        ADDR_GUARD: begin
          guard_cells <= reg_wdata[7:0];
        end
        ADDR_DECAY: begin
          decay_interval <= reg_wdata[7:0];
        end
        ADDR_STALE: begin
          stale_interval <= reg_wdata[14:0];
        end
        ADDR_HIST_CFG: begin
          shift       <= reg_wdata[3:0];
          minimum_bin <= reg_wdata[15:8];
        end
        ADDR_REC_SEL: begin
          rec_sel <= reg_wdata[5:0];
        end
        ADDR_TIME_LO: begin
          time_low_hold <= reg_wdata;
        end
        default: begin
        end
      endcase
    end
  end

  // Zero in SPAWN_THR, CONFIRM and DROP acts as one
  assign det_en       = control[0];
  assign blank_en     = control[1];
  assign pred_en      = control[2];
  assign trk_en       = control[3];
  assign win_tol      = window_tolerance;
  assign spawn_thr    = (spawn_threshold == 16'd0) ? 16'd1 : spawn_threshold;
  assign confirm_hits = (track_config[3:0] == 4'd0) ? 4'd1 : track_config[3:0];
  assign drop_misses  = (track_config[7:4] == 4'd0) ? 4'd1 : track_config[7:4];
  assign guard        = guard_cells;
  assign decay_sweeps = decay_interval;
  assign stale_limit  = stale_interval;
  assign hist_shift   = shift;
  assign min_bin      = minimum_bin;

  // --------------------------------------------------------------------------
  // Write strobes
  // --------------------------------------------------------------------------

  logic status_write;

  // The counters live in the track manager, which turns an increment in the
  // cycle of a clear into a count of one
  assign status_write     = reg_wr && (reg_addr == ADDR_STATUS);
  assign drop_count_clear = reg_wr && (reg_addr == ADDR_DROP_COUNT);
  assign skip_count_clear = reg_wr && (reg_addr == ADDR_SKIP_COUNT);
  assign time_load        = reg_wr && (reg_addr == ADDR_TIME_HI);
  assign time_value       = {reg_wdata[7:0], time_low_hold};

  // The load follows the write by one cycle, so it sees the new REC_SEL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_load <= 1'b0;
    end else begin
      rec_load <= reg_wr && (reg_addr == ADDR_REC_SEL);
    end
  end

  // --------------------------------------------------------------------------
  // Status events
  // --------------------------------------------------------------------------

  logic queue_drop;
  logic spawn_skip;
  logic pred_late;

  // An event in the cycle of a W1C write leaves the bit set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_drop <= 1'b0;
      spawn_skip <= 1'b0;
      pred_late  <= 1'b0;
    end else begin
      queue_drop <= queue_drop_evt || (queue_drop && !(status_write && reg_wdata[2]));
      spawn_skip <= spawn_skip_evt || (spawn_skip && !(status_write && reg_wdata[3]));
      pred_late  <= pred_late_evt || (pred_late && !(status_write && reg_wdata[4]));
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [15:0] status;
  logic [63:0] record;
  logic [7:0]  time_high_taken;
  logic [7:0]  time_high_latch;
  logic [15:0] read_value;

  assign status = {6'd0, hist_ready, init_done, 3'd0, pred_late, spawn_skip, queue_drop, vout_underflow, vin_overflow};
  assign record = ({1'b0, rec_sel} < 7'(N_SLOTS)) ? rec_data : 64'd0;

  always_comb begin
    case (reg_addr)
      ADDR_ID:         read_value = CHIP_ID;
      ADDR_CTRL:       read_value = {12'd0, control};
      ADDR_THRESH:     read_value = threshold;
      ADDR_WIN_TOL:    read_value = {8'd0, window_tolerance};
      ADDR_SPAWN_THR:  read_value = spawn_threshold;
      ADDR_TRK_CFG:    read_value = {8'd0, track_config};
      ADDR_GUARD:      read_value = {8'd0, guard_cells};
      ADDR_DECAY:      read_value = {8'd0, decay_interval};
      ADDR_STALE:      read_value = {1'b0, stale_interval};
      ADDR_HIST_CFG:   read_value = {minimum_bin, 4'd0, shift};
      ADDR_STATUS:     read_value = status;
      ADDR_DROP_COUNT: read_value = drop_count;
      ADDR_SKIP_COUNT: read_value = skip_count;
      ADDR_TRACKS:     read_value = {n_confirmed, n_valid};
      ADDR_SWEEP_LO:   read_value = sweep_period[15:0];
      ADDR_SWEEP_HI:   read_value = {8'd0, sweep_period[23:16]};
      ADDR_QUEUE:      read_value = {7'd0, queue_count};
      ADDR_SLOTS:      read_value = 16'(N_SLOTS);
      ADDR_REC_SEL:    read_value = {10'd0, rec_sel};
      ADDR_REC0:       read_value = record[15:0];
      ADDR_REC1:       read_value = record[31:16];
      ADDR_REC2:       read_value = record[47:32];
      ADDR_REC3:       read_value = record[63:48];
      ADDR_TIME_LO:    read_value = time_now[15:0];
      ADDR_TIME_HI:    read_value = {8'd0, time_high_latch};
      default:         read_value = 16'h0000;
    endcase
  end

  // Read data is taken at the request and held until the port samples it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata       <= 16'h0000;
      time_high_taken <= 8'h00;
    end else if (reg_rd) begin
      reg_rdata <= read_value;
      if (reg_addr == ADDR_TIME_LO) begin
        time_high_taken <= time_now[23:16];
      end
    end
  end

  // T[23:16] is taken with T[15:0] but latched for TIME_HI only when the
  // TIME_LO frame completes, because a frame ended early has no effect.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_high_latch <= 8'h00;
    end else if (reg_rd_end && reg_addr == ADDR_TIME_LO) begin
      time_high_latch <= time_high_taken;
    end
  end

endmodule
