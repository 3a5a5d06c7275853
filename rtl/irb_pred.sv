// ============================================================================
// irb_pred.sv  Pulse predictor and bitmap memory
// ============================================================================

module irb_pred #(
  parameter int N_SLOTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wrap_rst_n,
  input  logic        test_mode,

  // Memory fill
  input  logic        fill_done,

  // Sweep
  input  logic        sweep_start,
  input  logic [23:0] sweep_time,
  input  logic [23:0] sweep_period,
  input  logic [7:0]  guard,

  // Blanker read, cycle 1 and cycle 3
  input  logic        bitmap_read,
  input  logic [6:0]  bitmap_word,
  input  logic        cell_strobe,
  input  logic [3:0]  cell_bit,
  output logic        predict_bit,

  // Slot read port
  output logic [5:0]  pred_rd_slot,
  input  logic        pred_rd_valid,
  input  logic        pred_rd_confirmed,
  input  logic [27:0] pred_rd_centre,
  input  logic [21:0] pred_rd_pri,
  input  logic [7:0]  pred_rd_width,

  output logic        pred_late_evt,

  // BIST bus
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_port_b,
  output logic        bist_ready,
  output logic        bist_err
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    LOAD,
    PREPARE,
    SKIP,
    LOCATE,
    WRITE
  } state_t;

  localparam logic [5:0] LAST_SLOT = 6'(N_SLOTS - 1);

  state_t      state;
  logic        current_half;
  logic [7:0]  word_index;
  logic [5:0]  slot_index;
  logic        slot_taken;
  logic [23:0] next_sweep;
  logic [27:0] position;
  logic [21:0] period;
  logic [8:0]  span;
  logic [10:0] mark_low;
  logic [10:0] mark_high;
  logic [6:0]  mark_word;

  // --------------------------------------------------------------------------
  // Mark arithmetic
  // --------------------------------------------------------------------------

  // Position holds the centre less the next sweep start, so its integer part
  // is the predicted cell. Span is width plus guard, and a mark covers the
  // cells from the position less the guard to one below the position plus
  // the span.
  logic [23:0] relative;
  logic [23:0] mark_end;
  logic [23:0] cell_low;
  logic [10:0] cell_high;
  logic [27:0] advanced_position;
  logic        past_sweep;
  logic        empty_mark;
  logic        clip_high;
  logic        last_word;

  assign relative          = position[27:4];
  assign mark_end          = relative + 24'(span);
  assign cell_low          = relative - 24'(guard);
  assign cell_high         = mark_end[10:0] - 11'd1;
  assign advanced_position = position + 28'(period);
  assign past_sweep        = !cell_low[23] && (cell_low[22:0] >= 23'd2048);
  assign empty_mark        = mark_end[23] || (mark_end == 24'd0) || (span == 9'd0);
  assign clip_high         = mark_end[22:0] > 23'd2048;
  assign last_word         = (mark_word == mark_high[10:4]);

  // --------------------------------------------------------------------------
  // Sweep walk
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      current_half  <= 1'b0;
      word_index    <= 8'd0;
      slot_index    <= 6'd0;
      slot_taken    <= 1'b0;
      next_sweep    <= 24'd0;
      position      <= 28'd0;
      period        <= 22'd0;
      span          <= 9'd0;
      mark_low      <= 11'd0;
      mark_high     <= 11'd0;
      mark_word     <= 7'd0;
      pred_late_evt <= 1'b0;
    end else begin
      pred_late_evt <= sweep_start && (state != IDLE);
      if (!fill_done) begin
        word_index <= word_index + 8'd1;
      end else if (sweep_start) begin
        state        <= CLEAR;
        current_half <= !current_half;
        word_index   <= 8'd0;
      end else begin
        case (state)
          CLEAR: begin
            word_index <= word_index + 8'd1;
            if (word_index[6:0] == 7'd127) begin
              state      <= LOAD;
              slot_index <= 6'd0;
              next_sweep <= sweep_time + sweep_period;
            end
          end

          LOAD: begin
            position   <= pred_rd_centre;
            period     <= pred_rd_pri;
            span       <= 9'(pred_rd_width) + 9'(guard);
            slot_taken <= pred_rd_valid && pred_rd_confirmed;
            state      <= PREPARE;
          end

          PREPARE: begin
            if (slot_taken) begin
              position <= position - {next_sweep, 4'd0};
              state    <= SKIP;
            end else if (slot_index == LAST_SLOT) begin
              state <= IDLE;
            end else begin
              slot_index <= slot_index + 6'd1;
              state      <= LOAD;
            end
          end

          SKIP: begin
            if (mark_end[23]) begin
              position <= advanced_position;
            end else begin
              state <= LOCATE;
            end
          end

          LOCATE: begin
            if (past_sweep) begin
              if (slot_index == LAST_SLOT) begin
                state <= IDLE;
              end else begin
                slot_index <= slot_index + 6'd1;
                state      <= LOAD;
              end
            end else begin
              position <= advanced_position;
              if (!empty_mark) begin
                mark_low  <= cell_low[23] ? 11'd0 : cell_low[10:0];
                mark_high <= clip_high ? 11'd2047 : cell_high;
                mark_word <= cell_low[23] ? 7'd0 : cell_low[10:4];
                state     <= WRITE;
              end
            end
          end

          WRITE: begin
            if (last_word) begin
              state <= LOCATE;
            end else begin
              mark_word <= mark_word + 7'd1;
            end
          end

          default: begin
            state <= IDLE;
          end
        endcase
      end
    end
  end

  assign pred_rd_slot = slot_index;

  // --------------------------------------------------------------------------
  // Port A: fill, clear and marks
  // --------------------------------------------------------------------------

  logic [3:0]  first_bit;
  logic [3:0]  last_bit;
  logic [15:0] mark_mask;

  assign first_bit = (mark_word == mark_low[10:4]) ? mark_low[3:0] : 4'd0;
  assign last_bit  = last_word ? mark_high[3:0] : 4'd15;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      mark_mask[i] = (4'(i) >= first_bit) && (4'(i) <= last_bit);
    end
  end

  logic        port_a_enable;
  logic [7:0]  port_a_address;
  logic [15:0] port_a_data;
  logic [15:0] port_a_mask;
  logic [15:0] unused_port_a_dout;

  // No port-A write in a sweep-start cycle, because the next half becomes
  // the current half that port B reads in that cycle
  always_comb begin
    port_a_enable  = 1'b0;
    port_a_address = {!current_half, word_index[6:0]};
    port_a_data    = 16'h0000;
    port_a_mask    = 16'hFFFF;
    if (!fill_done) begin
      port_a_enable  = 1'b1;
      port_a_address = word_index;
    end else if (!sweep_start && (state == CLEAR)) begin
      port_a_enable  = 1'b1;
    end else if (!sweep_start && (state == WRITE)) begin
      port_a_enable  = 1'b1;
      port_a_address = {!current_half, mark_word};
      port_a_data    = 16'hFFFF;
      port_a_mask    = mark_mask;
    end
  end

  // The fill writes all 256 words before the track manager ends it
  fill_length: assert property (@(posedge clk) !(fill_done && !$past(fill_done)) || (word_index == 8'd0));

  // --------------------------------------------------------------------------
  // Port B: blanker read
  // --------------------------------------------------------------------------

  logic        read_half;
  logic [15:0] bitmap_dout;

  assign read_half = sweep_start ? !current_half : current_half;

  // The read-data register holds the word for the 16 cells that follow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predict_bit <= 1'b0;
    end else if (cell_strobe) begin
      predict_bit <= bitmap_dout[cell_bit];
    end
  end

  // --------------------------------------------------------------------------
  // Bitmap memory
  // --------------------------------------------------------------------------

  irb_sram_2p_256x16 u_bitmap_mem (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .a_men       (port_a_enable),
    .a_wen       (port_a_enable),
    .a_ren       (1'b0),
    .a_addr      (port_a_address),
    .a_din       (port_a_data),
    .a_bm        (port_a_mask),
    .a_dout      (unused_port_a_dout),
    .b_men       (bitmap_read),
    .b_wen       (1'b0),
    .b_ren       (bitmap_read),
    .b_addr      ({read_half, bitmap_word}),
    .b_din       (16'h0000),
    .b_bm        (16'h0000),
    .b_dout      (bitmap_dout),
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
    .bist_err    (bist_err)
  );

endmodule
