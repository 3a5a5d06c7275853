// =============================================================================
// irb_trk.sv  Track manager with descriptor queue, histogram and records
// =============================================================================

module irb_trk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wrap_rst_n,
  input  logic        test_mode,

  // unmatched descriptor
  input  logic        unm_valid,
  input  logic [23:0] unm_arrival,
  input  logic [7:0]  unm_width,
  input  logic [15:0] unm_peak,

  // claim
  input  logic        claim_taken,
  input  logic [5:0]  claim_taken_slot,
  input  logic        claim_valid,
  input  logic [5:0]  claim_slot,
  input  logic [23:0] claim_arrival,
  input  logic [21:0] claim_pri,
  input  logic [7:0]  claim_width,

  // spawn handshake
  output logic        spawn_req,
  output logic [27:0] spawn_centre,
  output logic [21:0] spawn_pri,
  output logic [7:0]  spawn_width,
  input  logic        spawn_ack,
  input  logic        spawn_full,
  input  logic [5:0]  spawn_slot,

  // stale drop
  output logic        drop_req,
  output logic [5:0]  drop_slot,

  // slot read port
  output logic [5:0]  rec_rd_slot,
  input  logic        rec_rd_valid,
  input  logic        rec_rd_confirmed,
  input  logic [3:0]  rec_rd_hits,
  input  logic [3:0]  rec_rd_misses,

  // configuration
  input  logic [15:0] spawn_thr,
  input  logic        trk_en,
  input  logic [7:0]  decay_sweeps,
  input  logic [14:0] stale_limit,
  input  logic [3:0]  hist_shift,
  input  logic [7:0]  min_bin,

  // record readout
  input  logic [5:0]  rec_sel,
  input  logic        rec_load,
  output logic [63:0] rec_data,

  // counters and status
  input  logic        drop_count_clear,
  input  logic        skip_count_clear,
  output logic [15:0] drop_count,
  output logic [15:0] skip_count,
  output logic [8:0]  queue_count,
  output logic        queue_drop_evt,
  output logic        spawn_skip_evt,
  output logic        fill_done,

  // sweep events and time
  input  logic        sos_evt,
  input  logic        decay_point_evt,
  input  logic [23:0] now,

  // MBIST bus
  input  logic        bist_mode,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_wdata,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_port_b,
  output logic [2:0]  bist_ready,
  output logic [2:0]  bist_err
);

  localparam logic [8:0] QUEUE_LIMIT  = 9'd240;
  localparam logic [8:0] QUEUE_HALF   = 9'd128;
  localparam logic [4:0] SETTLE_TIME  = 5'd16;
  localparam logic [9:0] DECAY_END    = 10'd514;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_DESCRIPTOR,
    ENGINE_DECAY
  } engine_state_t;

  // ---------------------------------------------------------------------------
  // Memory fill
  // ---------------------------------------------------------------------------
  logic [7:0] fill_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_address <= '0;
      fill_done    <= 1'b0;
    end else if (!fill_done) begin
      fill_address <= fill_address + 8'd1;
      if (fill_address == 8'd255) begin
        fill_done <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor queue
  // ---------------------------------------------------------------------------
  // A new descriptor is written one cycle after it arrives and takes the port
  // ahead of the engine, so it is in the memory before it is counted.
  logic        store_pending;
  logic [47:0] store_word;
  logic [7:0]  write_pointer;
  logic [7:0]  process_pointer;
  logic [8:0]  queue_load;
  logic        accept;
  logic        discard;
  logic        finish;

  assign queue_load = queue_count + {8'd0, store_pending};
  assign accept     = unm_valid && (queue_load < QUEUE_LIMIT);
  assign discard    = unm_valid && !(queue_load < QUEUE_LIMIT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_pending <= 1'b0;
      store_word    <= '0;
    end else begin
      store_pending <= accept;
      if (accept) begin
        store_word <= {unm_peak, unm_width, unm_arrival};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      queue_count   <= '0;
    end else begin
      if (store_pending) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (store_pending && !finish) begin
        queue_count <= queue_count + 9'd1;
      end else if (finish && !store_pending) begin
        queue_count <= queue_count - 9'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decay control
  // ---------------------------------------------------------------------------
  // The pass waits for every descriptor whose arrival lies before the decay
  // point. The first queued descriptor at or after that time marks the barrier.
  // Without one, the pass starts once the queue is empty and the last old
  // descriptor has had time to leave the association array.
  engine_state_t engine_state;
  logic [7:0]    sweep_count;
  logic          decay_armed;
  logic [23:0]   decay_time;
  logic          barrier_found;
  logic [7:0]    barrier_pointer;
  logic [4:0]    decay_settle;
  logic          decay_due;
  logic          barrier_open;
  logic [23:0]   barrier_time;
  logic          barrier_hit;
  logic          decay_start;
  logic          descriptor_start;
  logic          barrier_reached;

  assign decay_due = decay_point_evt && (decay_sweeps != 8'd0) && (sweep_count >= decay_sweeps) &&
                     !decay_armed && (engine_state != ENGINE_DECAY);

  assign barrier_open = decay_due || (decay_armed && !barrier_found);
  assign barrier_time = decay_due ? now : decay_time;
  assign barrier_hit  = store_pending && barrier_open && ($signed(store_word[23:0] - barrier_time) >= 0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
    end else if (decay_due) begin
      sweep_count <= {7'd0, sos_evt};
    end else if (sos_evt && sweep_count != 8'd255) begin
      sweep_count <= sweep_count + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decay_armed     <= 1'b0;
      decay_time      <= '0;
      barrier_found   <= 1'b0;
      barrier_pointer <= '0;
      decay_settle    <= '0;
    end else begin
      if (decay_due) begin
        decay_armed  <= 1'b1;
        decay_time   <= now;
        decay_settle <= SETTLE_TIME;
      end else if (decay_start) begin
        decay_armed <= 1'b0;
      end else if (decay_settle != 5'd0) begin
        decay_settle <= decay_settle - 5'd1;
      end
      if (decay_due) begin
        barrier_found <= barrier_hit;
      end else if (barrier_hit) begin
        barrier_found <= 1'b1;
      end
      if (barrier_hit) begin
        barrier_pointer <= write_pointer;
      end
    end
  end

  assign barrier_reached = decay_armed && barrier_found && (process_pointer == barrier_pointer);

  assign decay_start = fill_done && (engine_state == ENGINE_IDLE) && decay_armed &&
                       (barrier_found ? barrier_reached :
                        (decay_settle == 5'd0) && (queue_count == 9'd0) && !store_pending);

  assign descriptor_start = fill_done && (engine_state == ENGINE_IDLE) && (queue_count != 9'd0) &&
                            !barrier_reached && !decay_start;

  // ---------------------------------------------------------------------------
  // Histogram engine
  // ---------------------------------------------------------------------------
  // Even steps read the descriptor memory and write a bin, odd steps read a
  // bin. A bin is read one step before the previous bin is written, so an
  // equal bin takes the count being written instead of the read data.
  logic [9:0]  step;
  logic [8:0]  step_half;
  logic [4:0]  difference_limit;
  logic [4:0]  processed;
  logic [23:0] base_arrival;
  logic [7:0]  base_width;
  logic [9:0]  descriptor_end;
  logic        desc_read_wanted;
  logic        freeze;
  logic        advance;
  logic        even_step;
  logic        odd_step;
  logic        decay_done;
  logic        spawn_record_pending;

  logic        lookup_used;
  logic [7:0]  lookup_bin;
  logic [22:0] lookup_difference;
  logic        read_used;
  logic [7:0]  read_bin;
  logic [22:0] read_difference;
  logic        write_used;
  logic [7:0]  write_bin;
  logic [15:0] write_count;

  logic [15:0] pri_dout;

  // The peak is kept in the queue word only and is never read back here.
  // verilator lint_off UNUSEDSIGNAL
  logic [47:0] desc_dout;
  // verilator lint_on UNUSEDSIGNAL

  assign step_half = step[9:1];
  assign even_step = !step[0];
  assign odd_step  = step[0];

  assign descriptor_end = (difference_limit == 5'd0) ? 10'd2 : {4'd0, difference_limit, 1'b0} + 10'd6;

  assign desc_read_wanted = (engine_state == ENGINE_DESCRIPTOR) && even_step &&
                            (step_half <= {4'd0, difference_limit});

  assign freeze = (desc_read_wanted && store_pending) ||
                  ((engine_state == ENGINE_DESCRIPTOR) && odd_step && (spawn_req || spawn_record_pending));

  assign advance    = (engine_state != ENGINE_IDLE) && !freeze;
  assign finish     = advance && (engine_state == ENGINE_DESCRIPTOR) && (step == descriptor_end);
  assign decay_done = advance && (engine_state == ENGINE_DECAY) && (step == DECAY_END);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state     <= ENGINE_IDLE;
      step             <= '0;
      difference_limit <= '0;
    end else if (descriptor_start) begin
      engine_state <= ENGINE_DESCRIPTOR;
      step         <= '0;
      if (queue_count <= QUEUE_HALF) begin
        difference_limit <= (processed < 5'd16) ? processed : 5'd16;
      end else begin
        difference_limit <= (processed < 5'd4) ? processed : 5'd4;
      end
    end else if (decay_start) begin
      engine_state <= ENGINE_DECAY;
      step         <= '0;
    end else if (finish || decay_done) begin
      engine_state <= ENGINE_IDLE;
    end else if (advance) begin
      step <= step + 10'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      process_pointer <= '0;
      processed       <= '0;
    end else if (finish) begin
      process_pointer <= process_pointer + 8'd1;
      if (processed != 5'd16) begin
        processed <= processed + 5'd1;
      end
    end
  end

  // differences to earlier descriptors
  logic [23:0] difference;
  logic [23:0] bin_wide;
  logic        difference_used;

  assign difference      = base_arrival - desc_dout[23:0];
  assign bin_wide        = difference >> hist_shift;
  assign difference_used = !difference[23] && (difference != 24'd0) &&
                           (bin_wide[23:8] == 16'd0) && (bin_wide[7:0] >= min_bin);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base_arrival      <= '0;
      base_width        <= '0;
      lookup_used       <= 1'b0;
      lookup_bin        <= '0;
      lookup_difference <= '0;
    end else if (finish || decay_done) begin
      lookup_used <= 1'b0;
    end else if (advance && even_step) begin
      if (engine_state == ENGINE_DECAY) begin
        lookup_used <= (step_half <= 9'd255);
        lookup_bin  <= step_half[7:0];
      end else begin
        if (step == 10'd2) begin
          base_arrival <= desc_dout[23:0];
          base_width   <= desc_dout[31:24];
        end
        lookup_used       <= (step_half >= 9'd2) && (step_half <= {4'd0, difference_limit} + 9'd1) &&
                             difference_used;
        lookup_bin        <= bin_wide[7:0];
        lookup_difference <= difference[22:0];
      end
    end
  end

  // bin update
  logic [15:0] count_base;
  logic [15:0] count_incremented;
  logic [15:0] spawn_threshold;
  logic        spawn_hit;
  logic [15:0] count_next;
  logic        spawn_now;

  assign count_base        = (write_used && (write_bin == read_bin)) ? write_count : pri_dout;
  assign count_incremented = (&count_base) ? count_base : count_base + 16'd1;
  assign spawn_threshold   = (spawn_thr == 16'd0) ? 16'd1 : spawn_thr;
  assign spawn_hit         = (engine_state == ENGINE_DESCRIPTOR) && trk_en && (count_incremented >= spawn_threshold);

  always_comb begin
    if (engine_state == ENGINE_DECAY) begin
      count_next = {1'b0, count_base[15:1]};
    end else if (spawn_hit) begin
      count_next = 16'd0;
    end else begin
      count_next = count_incremented;
    end
  end

  assign spawn_now = advance && odd_step && read_used && spawn_hit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_used       <= 1'b0;
      read_bin        <= '0;
      read_difference <= '0;
      write_used      <= 1'b0;
      write_bin       <= '0;
      write_count     <= '0;
    end else if (finish || decay_done) begin
      read_used  <= 1'b0;
      write_used <= 1'b0;
    end else if (advance && odd_step) begin
      read_used       <= lookup_used;
      read_bin        <= lookup_bin;
      read_difference <= lookup_difference;
      write_used      <= read_used;
      write_bin       <= read_bin;
      write_count     <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Spawn request
  // ---------------------------------------------------------------------------
  logic [23:0] spawn_arrival;
  logic [5:0]  spawn_record_slot;
  logic [53:0] spawn_record_word;
  logic        spawn_record_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spawn_req     <= 1'b0;
      spawn_centre  <= '0;
      spawn_pri     <= '0;
      spawn_width   <= '0;
      spawn_arrival <= '0;
    end else if (spawn_now) begin
      spawn_req     <= 1'b1;
      spawn_centre  <= {base_arrival + {1'b0, read_difference}, 4'b0000};
      spawn_pri     <= {read_difference[17:0], 4'b0000};
      spawn_width   <= base_width;
      spawn_arrival <= base_arrival;
    end else if (spawn_ack || spawn_full) begin
      spawn_req <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spawn_record_pending <= 1'b0;
      spawn_record_slot    <= '0;
      spawn_record_word    <= '0;
    end else if (spawn_ack) begin
      spawn_record_pending <= 1'b1;
      spawn_record_slot    <= spawn_slot;
      spawn_record_word    <= {spawn_width, spawn_pri, spawn_arrival};
    end else if (spawn_record_write) begin
      spawn_record_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor memory port
  // ---------------------------------------------------------------------------
  logic       desc_read;
  logic       desc_men;
  logic [7:0] desc_address;

  assign desc_read    = desc_read_wanted && advance;
  assign desc_men     = store_pending || desc_read;
  assign desc_address = store_pending ? write_pointer : process_pointer - step_half[7:0];

  irb_sram_256x48 u_desc_mem (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (desc_men),
    .wen         (store_pending),
    .ren         (desc_read),
    .addr        (desc_address),
    .din         (store_word),
    .bm          ({48{1'b1}}),
    .dout        (desc_dout),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[0]),
    .bist_err    (bist_err[0])
  );

  // ---------------------------------------------------------------------------
  // Histogram memory port
  // ---------------------------------------------------------------------------
  logic       pri_read;
  logic       pri_write;
  logic       pri_men;
  logic       pri_wen;
  logic [7:0] pri_address;
  logic [15:0] pri_din;

  assign pri_read  = advance && odd_step && lookup_used;
  assign pri_write = advance && even_step && write_used;

  always_comb begin
    if (!fill_done) begin
      pri_men     = 1'b1;
      pri_wen     = 1'b1;
      pri_address = fill_address;
      pri_din     = 16'd0;
    end else begin
      pri_men     = pri_read || pri_write;
      pri_wen     = pri_write;
      pri_address = pri_write ? write_bin : lookup_bin;
      pri_din     = write_count;
    end
  end

  irb_sram_256x16 u_pri_mem (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (pri_men),
    .wen         (pri_wen),
    .ren         (pri_read),
    .addr        (pri_address),
    .din         (pri_din),
    .bm          ({16{1'b1}}),
    .dout        (pri_dout),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[2]),
    .bist_err    (bist_err[2])
  );

  // ---------------------------------------------------------------------------
  // Record memory port
  // ---------------------------------------------------------------------------
  // Priority: fill, claim write, spawn write, stale scan read, readout read.
  logic        stale_want;
  logic        readout_want;
  logic [5:0]  stale_slot;
  logic [5:0]  readout_slot;
  logic        port_free;
  logic        stale_read;
  logic        readout_read;
  logic        readout_retry;
  logic        rec_men;
  logic        rec_wen;
  logic        rec_ren;
  logic [5:0]  rec_address;
  logic [63:0] rec_din;

  // Bits 63:54 of a record are taken from the slot at readout.
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0] rec_dout;
  // verilator lint_on UNUSEDSIGNAL

  assign spawn_record_write = fill_done && !claim_valid && spawn_record_pending;
  assign port_free          = fill_done && !claim_valid && !spawn_record_pending;
  assign stale_read         = port_free && stale_want;
  assign readout_read       = port_free && !stale_want && readout_want;

  always_comb begin
    rec_men     = 1'b1;
    rec_wen     = 1'b1;
    rec_ren     = 1'b0;
    rec_address = fill_address[5:0];
    rec_din     = 64'd0;
    if (!fill_done) begin
      rec_men = (fill_address < 8'd64);
    end else if (claim_valid) begin
      rec_address = claim_slot;
      rec_din     = {10'd0, claim_width, claim_pri, claim_arrival};
    end else if (spawn_record_pending) begin
      rec_address = spawn_record_slot;
      rec_din     = {10'd0, spawn_record_word};
    end else begin
      rec_men     = stale_read || readout_read;
      rec_wen     = 1'b0;
      rec_ren     = stale_read || readout_read;
      rec_address = stale_read ? stale_slot : readout_slot;
    end
  end

  irb_sram_64x64 u_rec_mem (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (rec_men),
    .wen         (rec_wen),
    .ren         (rec_ren),
    .addr        (rec_address),
    .din         (rec_din),
    .bm          ({64{1'b1}}),
    .dout        (rec_dout),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[1]),
    .bist_err    (bist_err[1])
  );

  // ---------------------------------------------------------------------------
  // Stale scan and readout requests
  // ---------------------------------------------------------------------------
  // The scan reads one record every eight cycles, which leaves the port to the
  // readout often enough for its 16-cycle limit.
  logic [2:0] stale_wait;

  assign stale_want = fill_done && (stale_limit != 15'd0) && (stale_wait == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stale_wait <= '0;
      stale_slot <= '0;
    end else if (stale_read) begin
      stale_wait <= 3'd7;
      stale_slot <= stale_slot + 6'd1;
    end else if (stale_wait != 3'd0) begin
      stale_wait <= stale_wait - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_want <= 1'b0;
      readout_slot <= '0;
    end else if (rec_load) begin
      readout_want <= 1'b1;
      readout_slot <= rec_sel;
    end else if (readout_read) begin
      readout_want <= 1'b0;
    end else if (readout_retry) begin
      readout_want <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Record reads in flight
  // ---------------------------------------------------------------------------
  // A slot takes a claim or spawn before its record is written, so a read is
  // torn when its slot takes one between the read and the cycle after the
  // decision. A torn stale read drops nothing and a torn readout is read again.
  logic       issued_valid;
  logic       issued_stale;
  logic [5:0] issued_slot;
  logic       issued_touched;
  logic       returned_valid;
  logic       returned_stale;
  logic [5:0] returned_slot;
  logic       returned_touched;
  logic [5:0] read_slot;
  logic       touch_read;
  logic       touch_issued;
  logic       touch_returned;
  logic       returned_torn;

  assign read_slot      = stale_read ? stale_slot : readout_slot;
  assign touch_read     = (claim_taken && (claim_taken_slot == read_slot)) ||
                          (spawn_ack && (spawn_slot == read_slot));
  assign touch_issued   = (claim_taken && (claim_taken_slot == issued_slot)) ||
                          (spawn_ack && (spawn_slot == issued_slot));
  assign touch_returned = (claim_taken && (claim_taken_slot == returned_slot)) ||
                          (spawn_ack && (spawn_slot == returned_slot));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid    <= 1'b0;
      issued_stale    <= 1'b0;
      issued_slot     <= '0;
      issued_touched  <= 1'b0;
      returned_valid   <= 1'b0;
      returned_stale   <= 1'b0;
      returned_slot    <= '0;
      returned_touched <= 1'b0;
    end else begin
      issued_valid    <= stale_read || readout_read;
      issued_stale    <= stale_read;
      issued_slot     <= read_slot;
      issued_touched  <= touch_read;
      returned_valid   <= issued_valid;
      returned_stale   <= issued_stale;
      returned_slot    <= issued_slot;
      returned_touched <= issued_touched || touch_issued;
    end
  end

  assign rec_rd_slot   = returned_slot;
  assign returned_torn = returned_touched || touch_returned;
  assign readout_retry = returned_valid && !returned_stale && returned_torn;

  // stale decision
  logic [23:0] record_age;
  logic        record_stale;

  assign record_age   = now - rec_dout[23:0];
  assign record_stale = rec_rd_valid && !returned_torn && (stale_limit != 15'd0) &&
                        ($signed(record_age) > $signed({1'b0, stale_limit, 8'd0}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_req  <= 1'b0;
      drop_slot <= '0;
    end else begin
      drop_req <= returned_valid && returned_stale && record_stale;
      if (returned_valid && returned_stale) begin
        drop_slot <= returned_slot;
      end
    end
  end

  // readout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= '0;
    end else if (returned_valid && !returned_stale && !returned_torn) begin
      rec_data <= {rec_rd_valid, rec_rd_confirmed, rec_rd_misses, rec_rd_hits, rec_dout[53:0]};
    end
  end

  // ---------------------------------------------------------------------------
  // Counters and events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop_count_clear) begin
      drop_count <= {15'd0, discard};
    end else if (discard && drop_count != 16'hFFFF) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= '0;
    end else if (skip_count_clear) begin
      skip_count <= {15'd0, spawn_full};
    end else if (spawn_full && skip_count != 16'hFFFF) begin
      skip_count <= skip_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_drop_evt <= 1'b0;
      spawn_skip_evt <= 1'b0;
    end else begin
      queue_drop_evt <= discard;
      spawn_skip_evt <= spawn_full;
    end
  end

endmodule
