// ===========================================================================
// irb_chip_tb.sv  Self-checking top-level testbench of irb_chip
// ===========================================================================

`timescale 1ns/1ps

module irb_chip_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // Register map
  localparam logic [6:0] REG_ID         = 7'h00;
  localparam logic [6:0] REG_CTRL       = 7'h01;
  localparam logic [6:0] REG_THRESH     = 7'h02;
  localparam logic [6:0] REG_WIN_TOL    = 7'h03;
  localparam logic [6:0] REG_SPAWN_THR  = 7'h04;
  localparam logic [6:0] REG_TRK_CFG    = 7'h05;
  localparam logic [6:0] REG_GUARD      = 7'h06;
  localparam logic [6:0] REG_DECAY      = 7'h07;
  localparam logic [6:0] REG_STALE      = 7'h08;
  localparam logic [6:0] REG_HIST_CFG   = 7'h09;
  localparam logic [6:0] REG_STATUS     = 7'h10;
  localparam logic [6:0] REG_DROP_COUNT = 7'h11;
  localparam logic [6:0] REG_SKIP_COUNT = 7'h12;
  localparam logic [6:0] REG_TRACKS     = 7'h13;
  localparam logic [6:0] REG_SWEEP_LO   = 7'h14;
  localparam logic [6:0] REG_SWEEP_HI   = 7'h15;
  localparam logic [6:0] REG_QUEUE      = 7'h16;
  localparam logic [6:0] REG_SLOTS      = 7'h17;
  localparam logic [6:0] REG_REC_SEL    = 7'h18;
  localparam logic [6:0] REG_REC0       = 7'h19;
  localparam logic [6:0] REG_REC1       = 7'h1A;
  localparam logic [6:0] REG_REC2       = 7'h1B;
  localparam logic [6:0] REG_REC3       = 7'h1C;
  localparam logic [6:0] REG_TIME_LO    = 7'h1D;
  localparam logic [6:0] REG_TIME_HI    = 7'h1E;

  // STATUS bits
  localparam int ST_VIN_OVF    = 0;
  localparam int ST_VOUT_UNF   = 1;
  localparam int ST_QUEUE_DROP = 2;
  localparam int ST_INIT_DONE  = 8;
  localparam int ST_HIST_READY = 9;

  // TAP
  localparam logic [3:0]  IR_IDCODE    = 4'b0001;
  localparam logic [3:0]  IR_SCAN_CTRL = 4'b0010;
  localparam logic [3:0]  IR_MBIST     = 4'b0011;
  localparam logic [3:0]  IR_BYPASS    = 4'b1111;
  localparam logic [31:0] IDCODE       = 32'h1495_2001;
  localparam logic [15:0] CHIP_ID      = 16'h4952;

  // MBIST register fields
  localparam int MB_DONE  = 2;
  localparam int MB_PASS  = 3;

  // Case storage
  localparam int    MAX_WORDS   = 1 << 20;
  localparam int    MAX_PAIRS   = 4096;
  localparam int    TRAIL_WORDS = 32;
  localparam [31:0] EMPTY       = 32'hFFFF_FFFF;

  // Minimum trst_n, one tck cycle
  localparam real TRST_MIN_NS = 50.0;

  // ==========================================================================
  // Pins and design
  // ==========================================================================
  logic        clk;
  logic        smp_clk;
  logic        tck;
  logic        rst_n;
  logic        trst_n;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] vin_data;
  logic        vin_sos;
  logic        vin_valid;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        tms;
  logic        tdi;
  wire         vout_clk;
  wire  [15:0] vout_data;
  wire         vout_sos;
  wire         vout_valid;
  wire         spi_miso;
  wire         tdo;

  irb_chip dut (
    .smp_clk    (smp_clk),
    .vin_data   (vin_data),
    .vin_sos    (vin_sos),
    .vin_valid  (vin_valid),
    .vout_clk   (vout_clk),
    .vout_data  (vout_data),
    .vout_sos   (vout_sos),
    .vout_valid (vout_valid),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .trst_n     (trst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .clk        (clk),
    .rst_n      (rst_n)
  );

  // ==========================================================================
  // Run state and verdict
  // ==========================================================================
  string test_name;
  string case_name;
  int    errors      = 0;
  int    checks      = 0;
  real   deadline_ns = 5.0e6;
  bit    bench_ready = 1'b0;
  int    test_number = 0;
  string test_names [9] = '{"workload", "throughput", "tracks", "review", "spi", "jtag", "mbist",
                            "mbist_fault", "resets"};

  task automatic fail(input string text);
    errors++;
    if (errors <= 50)
      $display("ERROR at %0.2f ns: %s", $realtime, text);
  endtask

  task automatic note(input string text);
    $display("[%0.2f ns] %s", $realtime, text);
  endtask

  // A run in which no check was made fails
  task automatic finish_run();
    if (checks == 0)
      fail({"test=", test_name, " made no check"});
    note($sformatf("test=%s: %0d checks, %0d failed", test_name, checks, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test=%s", errors, test_name);
    $finish;
  endtask

  // Watchdog
  initial begin
    forever begin
      #10000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: test=%s did not finish by %0.0f ns", test_name, deadline_ns));
        finish_run();
      end
    end
  end

  task automatic allow_ns(input real more);
    if ($realtime + more > deadline_ns)
      deadline_ns = $realtime + more;
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real clk_period = 8.51;
  // Allowance for pad and clock tree delays at output sampling points,
  // zero without timing
  real pad_ns     = 0.0;
  real smp_period = 20.0;
  real tck_period = 50.0;
  real spi_period;
  real rst_min_ns;
  bit  smp_run    = 1'b1;
  bit  smp_idle   = 1'b0;
  bit  tck_run    = 1'b1;
  bit  tck_idle   = 1'b0;
  longint clk_cycles = 0;

  initial begin
    clk = 1'b0;
    #(clk_period * 0.37);
    forever begin
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
      #(clk_period / 2.0);
    end
  end

  always @(posedge clk)
    clk_cycles++;

  // The sample clock can be stopped after a falling edge and restarted with a
  // rising edge, so the bench controls exactly how many words the chip takes.
  initial begin
    smp_clk = 1'b0;
    #(smp_period * 0.21);
    forever begin
      if (!smp_run) begin
        smp_idle = 1'b1;
        wait (smp_run);
        smp_idle = 1'b0;
      end
      smp_clk = 1'b1;
      #(smp_period / 2.0);
      smp_clk = 1'b0;
      #(smp_period / 2.0);
    end
  end

  // tck can be stopped low after a falling edge and restarted with a rising
  // edge, which IEEE 1149.1 allows in every TAP state.
  initial begin
    tck = 1'b0;
    #(tck_period * 0.13);
    forever begin
      if (!tck_run) begin
        tck_idle = 1'b1;
        wait (tck_run);
        tck_idle = 1'b0;
      end
      tck = 1'b1;
      #(tck_period / 2.0);
      tck = 1'b0;
      #(tck_period / 2.0);
    end
  end

  task automatic stop_sample_clock();
    smp_run = 1'b0;
    wait (smp_idle);
  endtask

  task automatic start_sample_clock();
    smp_run = 1'b1;
    wait (!smp_idle);
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // SPI master, mode 0, at one sixteenth of clk
  // ==========================================================================
  bit  spi_check_idle = 1'b1;
  real spi_eighth_rise_ns;
  real spi_last_rise_ns;

  // The master runs as a process of its own and tasks hand it frames.
  // Every task call is inlined by the simulator, so a frame loop written
  // into each task would swell the bench to minutes of compile time.
  int          spi_requests;
  int          spi_served;
  logic [23:0] spi_request_frame;
  int          spi_request_bits;
  logic [15:0] spi_reply;

  // Read data is also sampled five clk cycles after each falling edge, the
  // latest time at which spi_miso must have settled, plus pad_ns.
  initial begin
    real         half;
    real         settle;
    logic [15:0] data;
    logic        early;
    spi_requests = 0;
    spi_served   = 0;
    forever begin
      wait (spi_requests != spi_served);
      half   = spi_period / 2.0;
      settle = clk_period * 5.0 + 0.05 + pad_ns;
      data   = 16'h0;
      if (spi_cs_n) begin
        if (spi_check_idle && spi_miso !== 1'b0)
          fail("spi_miso is not low while spi_cs_n is high");
        spi_cs_n = 1'b0;
      end
      for (int i = 0; i < spi_request_bits; i++) begin
        spi_mosi = spi_request_frame[23-i];
        #(settle);
        early = spi_miso;
        #(half - settle);
        if (i >= 8 && spi_miso !== early)
          fail($sformatf("spi_miso bit %0d settled later than five clk cycles after the falling edge", 23 - i));
        spi_sclk = 1'b1;
        spi_last_rise_ns = $realtime;
        if (i == 7)
          spi_eighth_rise_ns = $realtime;
        if (i >= 8)
          data[23-i] = spi_miso;
        #(half);
        spi_sclk = 1'b0;
      end
      #(half);
      spi_cs_n = 1'b1;
      spi_mosi = 1'b0;
      #(spi_period);
      spi_reply = data;
      spi_served++;
    end
  end

  // bits below 24 end the frame early by raising spi_cs_n. A frame that is
  // requested with spi_cs_n already low starts with the first spi_sclk bit.
  task automatic spi_frame(input logic [23:0] frame, output logic [15:0] data, input int bits = 24);
    spi_request_frame = frame;
    spi_request_bits  = bits;
    spi_requests++;
    wait (spi_served == spi_requests);
    data = spi_reply;
  endtask

  task automatic spi_write(input logic [6:0] addr, input logic [15:0] value);
    logic [15:0] ignored;
    spi_frame({1'b1, addr, value}, ignored);
  endtask

  task automatic spi_read(input logic [6:0] addr, output logic [15:0] value);
    spi_frame({1'b0, addr, 16'h0}, value);
  endtask

  task automatic spi_expect(input logic [6:0] addr, input logic [15:0] expected,
                            input logic [15:0] mask = 16'hFFFF, input string what = "");
    logic [15:0] value;
    string       remark;
    remark = "";
    if (what != "")
      remark = {" (", what, ")"};
    spi_read(addr, value);
    checks++;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("SPI read of 0x%02h%s: expected 0x%04h (mask 0x%04h), seen 0x%04h on spi_miso",
                     addr, remark, expected & mask, mask, value & mask));
  endtask

  task automatic wait_status_bit(input int bit_index, input int polls, output bit seen);
    logic [15:0] value;
    seen = 1'b0;
    for (int i = 0; i < polls && !seen; i++) begin
      spi_read(REG_STATUS, value);
      seen = value[bit_index];
    end
  endtask

  task automatic wait_init_done();
    bit seen;
    wait_status_bit(ST_INIT_DONE, 40, seen);
    if (!seen)
      fail("STATUS.INIT_DONE did not rise after the memory fill");
  endtask

  // ==========================================================================
  // JTAG driver
  // ==========================================================================
  // Every step leaves tck low just after a falling edge, where tms and tdi
  // change, so a step called right after trst_n rises on a falling edge uses
  // the first rising edge of tck.
  bit tap_idle;

  // Every scan starts from Run-Test/Idle, which is one step away after a reset
  task automatic tap_leave_reset();
    bit ignored;
    if (!tap_idle)
      tap_step(1'b0, 1'b0, ignored);
    tap_idle = 1'b1;
  endtask

  int tap_requests;
  int tap_served;
  bit tap_request_tms;
  bit tap_request_tdi;
  bit tap_reply;

  initial begin
    tap_requests = 0;
    tap_served   = 0;
    forever begin
      wait (tap_requests != tap_served);
      if (tck)
        @(negedge tck);
      tms = tap_request_tms;
      tdi = tap_request_tdi;
      @(posedge tck);
      tap_reply = tdo;
      @(negedge tck);
      tap_served++;
    end
  end

  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tap_request_tms = tms_value;
    tap_request_tdi = tdi_value;
    tap_requests++;
    wait (tap_served == tap_requests);
    tdo_value = tap_reply;
  endtask

  task automatic tap_move(input bit tms_value);
    bit ignored;
    tap_step(tms_value, 1'b0, ignored);
  endtask

  task automatic tap_reset_by_tms();
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    tap_idle = 1'b1;
  endtask

  // Run-Test/Idle to Run-Test/Idle
  task automatic tap_shift_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out_bit;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, code[i], out_bit);
      captured[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    checks++;
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR loaded %04b, expected 0001, seen on tdo", captured));
  endtask

  task automatic tap_shift_dr(input int width, input logic [63:0] data_in, output logic [63:0] data_out);
    bit out_bit;
    data_out = 64'h0;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // A scan that rests in Pause-DR after pause_after bits and goes on through
  // Exit2-DR. A width of 0 goes from Capture-DR straight to Exit1-DR.
  task automatic tap_shift_dr_paused(input int width, input int pause_after, input logic [63:0] data_in,
                                     output logic [63:0] data_out);
    bit out_bit;
    data_out = 64'h0;
    tap_leave_reset();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(width == 0);
    for (int i = 0; i < width; i++) begin
      tap_step(i == width - 1 || i == pause_after - 1, data_in[i], out_bit);
      data_out[i] = out_bit;
      if (i == pause_after - 1 && i != width - 1) begin
        tap_move(1'b0);
        tap_move(1'b0);
        tap_move(1'b1);
        tap_move(1'b0);
      end
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_shift_ir(code, captured);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_shift_dr(32, 64'h0, value);
    checks++;
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE %s: expected 0x%08h, seen 0x%08h on tdo", when, IDCODE, value[31:0]));
  endtask

  // BYPASS captures 0 and delays tdi by one bit
  task automatic tap_expect_bypass(input string when);
    logic [63:0] value;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_B5C3_96E1;
    tap_shift_dr(33, pattern, value);
    checks++;
    if (value[32:0] !== {pattern[31:0], 1'b0})
      fail($sformatf("BYPASS %s: expected 0x%09h, seen 0x%09h on tdo", when, {pattern[31:0], 1'b0}, value[32:0]));
  endtask

  task automatic mbist_access(input bit mode, input bit start, output logic [13:0] captured);
    logic [63:0] value;
    tap_instruction(IR_MBIST);
    tap_shift_dr(14, {62'h0, start, mode}, value);
    captured = value[13:0];
  endtask

  // tdo must change only on falling edges of tck
  always @(tdo)
    if (bench_ready && trst_n === 1'b1 && tck !== 1'b0)
      fail("tdo changed while tck was high");

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [31:0] stim_mem   [MAX_WORDS];
  logic [31:0] expect_mem [MAX_WORDS];
  logic [31:0] config_mem [MAX_PAIRS];
  logic [31:0] check_mem  [MAX_PAIRS];
  int          stim_count;
  int          expect_count;

  task automatic load_case(input string name, output bit loaded);
    string folder;
    int    sweeps;
    folder = {"tests/cases/", name, "/"};
    loaded = 1'b0;
    foreach (stim_mem[i]) begin
      stim_mem[i]   = EMPTY;
      expect_mem[i] = EMPTY;
    end
    foreach (config_mem[i]) begin
      config_mem[i] = EMPTY;
      check_mem[i]  = EMPTY;
    end
    // A missing file leaves its array empty, which the checks below catch
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "check.hex"}, check_mem);
    stim_count = 0;
    while (stim_count < MAX_WORDS && stim_mem[stim_count] !== EMPTY)
      stim_count++;
    expect_count = 0;
    while (expect_count < MAX_WORDS && expect_mem[expect_count] !== EMPTY)
      expect_count++;

    // Sanity of the files
    if (stim_count == 0 || stim_count == MAX_WORDS) begin
      fail($sformatf("case %s: stim.hex holds %0d words", name, stim_count));
      return;
    end
    if (expect_count != stim_count) begin
      fail($sformatf("case %s: expect.hex holds %0d words for %0d input words", name, expect_count, stim_count));
      return;
    end
    if (!stim_mem[0][17]) begin
      fail({"case ", name, ": the first input word has no sos"});
      return;
    end
    sweeps = 0;
    for (int i = 0; i < stim_count; i++) begin
      if (stim_mem[i][31:18] != 0 || expect_mem[i][31:18] != 0) begin
        fail($sformatf("case %s: word %0d is wider than 18 bits", name, i));
        return;
      end
      sweeps += stim_mem[i][17];
    end
    if (!pairs_end(1'b0) || !pairs_end(1'b1)) begin
      fail({"case ", name, ": config.hex or check.hex has no end marker FF"});
      return;
    end
    note($sformatf("case %s: %0d words, %0d sos words", name, stim_count, sweeps));
    loaded = 1'b1;
  endtask

  function automatic bit pairs_end(input bit of_check);
    logic [31:0] addr;
    logic [31:0] value;
    for (int i = 0; i < MAX_PAIRS; i += 2) begin
      addr  = of_check ? check_mem[i] : config_mem[i];
      value = of_check ? check_mem[i+1] : config_mem[i+1];
      if (addr === 32'hFF)
        return 1'b1;
      if (addr === EMPTY || addr > 32'hFF || value > 32'hFFFF)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic int sos_count();
    int count = 0;
    for (int i = 0; i < stim_count; i++)
      count += stim_mem[i][17];
    return count;
  endfunction

  // ==========================================================================
  // Output stream checker
  // ==========================================================================
  // vout_clk is smp_clk through two pads, so the two must agree whenever
  // QUIET is not in force.
  bit vout_clk_watch = 1'b0;

  always @(smp_clk)
    if (vout_clk_watch) begin
      #(0.1 + pad_ns);
      if (vout_clk_watch && vout_clk !== smp_clk)
        fail($sformatf("vout_clk is %b while smp_clk is %b", vout_clk, smp_clk));
    end

  // Outputs are sampled on the falling edge of vout_clk, half a period after
  // the launching edge. Before the first sos word every output word must be
  // an idle word of zeros, and after the last expected word as well.
  bit     check_armed = 1'b0;
  bit     check_aligned;
  int     check_index;
  int     check_matched;
  longint first_match_cycles;
  longint last_match_cycles;
  real    first_match_ns;
  real    last_match_ns;
  real    stream_start_ns;
  real    sos_out_ns;

  task automatic arm_checker();
    check_armed   = 1'b1;
    check_aligned = 1'b0;
    check_index   = 0;
    check_matched = 0;
  endtask

  always @(negedge vout_clk) begin
    logic [17:0] seen;
    seen = {vout_sos, vout_valid, vout_data};
    if (check_armed) begin
      if (!check_aligned && vout_sos === 1'b1) begin
        check_aligned = 1'b1;
        sos_out_ns    = $realtime;
      end
      if (!check_aligned || check_index >= expect_count) begin
        if (seen !== 18'h0) begin
          fail($sformatf("vout word %s the stream: expected idle 0x00000, seen 0x%05h (sos,valid,data)",
                         check_aligned ? "after" : "before", seen));
        end
      end else begin
        checks++;
        if (seen === expect_mem[check_index][17:0]) begin
          if (check_matched == 0) begin
            first_match_cycles = clk_cycles;
            first_match_ns     = $realtime;
          end
          check_matched++;
          last_match_cycles = clk_cycles;
          last_match_ns     = $realtime;
        end else begin
          fail($sformatf("vout word %0d: expected 0x%05h, seen 0x%05h (sos,valid,data)",
                         check_index, expect_mem[check_index][17:0], seen));
        end
        check_index++;
      end
    end
  end

  // ==========================================================================
  // Stream driver
  // ==========================================================================
  // Inputs change on the falling edge of smp_clk, half a period before the
  // chip samples them.
  task automatic drive_word(input logic [31:0] word);
    {vin_sos, vin_valid, vin_data} = word[17:0];
  endtask

  // The sample clock must be stopped on entry. It is stopped again after the
  // trailing idle words, so the time base holds still for the register checks.
  task automatic drive_stream();
    drive_word(stim_mem[0]);
    #(smp_period / 2.0);
    start_sample_clock();
    stream_start_ns = $realtime;
    for (int i = 1; i < stim_count; i++) begin
      @(negedge smp_clk);
      drive_word(stim_mem[i]);
    end
    @(negedge smp_clk);
    drive_word(32'h0);
    repeat (TRAIL_WORDS) @(negedge smp_clk);
    stop_sample_clock();
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  // Both resets fall 0.1 ns into the run, ahead of the first clock edges.
  // test_mode is held high across that edge so that every core reset follows
  // the pin. A synchronizer flop that starts low would otherwise hide the edge
  // from the flops behind it until their first clock.
  task automatic power_on_reset();
    test_mode = 1'b1;
    rst_n     = 1'b1;
    trst_n    = 1'b1;
    #0.1;
    rst_n  = 1'b0;
    trst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
    #(smp_period * 10.0);
    @(negedge tck);
    trst_n   = 1'b1;
    tap_idle = 1'b0;
    #(clk_period * 3.3);
    rst_n = 1'b1;
  endtask

  task automatic config_from_case();
    for (int i = 0; config_mem[i] !== 32'hFF; i += 2)
      spi_write(config_mem[i][6:0], config_mem[i+1][15:0]);
  endtask

  // After an MBIST run without rst_n the output FIFO has run empty and
  // STATUS.VOUT_UNF is set, so that bit is judged apart from the case.
  bit after_mbist = 1'b0;

  task automatic check_from_case(input string name);
    logic [15:0] value;
    logic [15:0] mask;
    for (int i = 0; check_mem[i] !== 32'hFF; i += 2) begin
      mask = (after_mbist && check_mem[i][6:0] == REG_STATUS) ? 16'hFFFD : 16'hFFFF;
      if (check_mem[i][7])
        spi_write(check_mem[i][6:0], check_mem[i+1][15:0]);
      else begin
        spi_read(check_mem[i][6:0], value);
        checks++;
        if ((value & mask) !== (check_mem[i+1][15:0] & mask))
          fail($sformatf("case %s, check line %0d: register 0x%02h expected 0x%04h, seen 0x%04h on spi_miso",
                         name, i + 1, check_mem[i][6:0], check_mem[i+1][15:0], value));
      end
    end
  endtask

  task automatic wait_queue_empty();
    logic [15:0] value;
    value = 16'hFFFF;
    for (int i = 0; i < 200 && value[8:0] != 0; i++)
      spi_read(REG_QUEUE, value);
    if (value[8:0] != 0)
      fail($sformatf("QUEUE still holds %0d descriptors long after the stream", value[8:0]));
  endtask

  // Replays one case: the chip must be out of reset with its sample clock
  // running. The time base is preset to 0 with the sample clock stopped, so
  // the first word of the case is read at T = 0 unless config.hex sets it.
  // The replay runs in a process of its own, like the SPI master.
  string player_case;
  int    player_requests;
  int    player_served;

  initial begin
    player_requests = 0;
    player_served   = 0;
    forever begin
      wait (player_requests != player_served);
      replay_case(player_case);
      player_served++;
    end
  end

  task automatic play_case(input string name);
    player_case = name;
    player_requests++;
    wait (player_served == player_requests);
  endtask

  logic [15:0] drained_status;
  logic [15:0] drained_drops;

  task automatic replay_case(input string name);
    bit loaded;

    load_case(name, loaded);
    if (!loaded)
      return;
    allow_ns(stim_count * smp_period * 3.0 + 3.0e6);

    wait_init_done();
    stop_sample_clock();
    clk_wait(40);
    spi_write(REG_TIME_LO, 16'h0000);
    spi_write(REG_TIME_HI, 16'h0000);
    config_from_case();

    arm_checker();
    note($sformatf("case %s: stream starts", name));
    drive_stream();
    check_armed = 1'b0;
    note($sformatf("case %s: stream ends, %0d of %0d words matched, first after %0.1f sample clocks",
                   name, check_matched, expect_count, (first_match_ns - stream_start_ns) / smp_period));
    if (!check_aligned)
      fail({"case ", name, ": no output word with vout_sos was seen"});
    else if (check_index < expect_count)
      fail($sformatf("case %s: only %0d of %0d expected words reached vout", name, check_index, expect_count));
    else
      check_latency(name);

    wait_queue_empty();
    spi_read(REG_STATUS, drained_status);
    spi_read(REG_DROP_COUNT, drained_drops);
    if (drained_status[ST_VIN_OVF])
      fail($sformatf("case %s: STATUS.VIN_OVF is set (STATUS 0x%04h)", name, drained_status));
    if (drained_status[ST_VOUT_UNF] != after_mbist)
      fail($sformatf("case %s: STATUS.VOUT_UNF is %0d, expected %0d (STATUS 0x%04h)",
                     name, drained_status[ST_VOUT_UNF], after_mbist, drained_status));
    check_from_case(name);
    after_mbist = 1'b0;
    start_sample_clock();
  endtask

  // Every input word appears at the output about ten sample clocks later,
  // behind the four words that the output stage buffers before it starts
  // (interface section 2, specification section 2.6). The first word of a
  // case is sampled by the rising edge of smp_clk at stream_start_ns, and
  // its output word on a falling edge of vout_clk. An output stage that
  // starts on fewer buffered words brings it out two or more clocks early.
  localparam real LATENCY_MIN = 10.5;
  localparam real LATENCY_MAX = 12.5;

  task automatic check_latency(input string name);
    real latency;
    latency = (sos_out_ns - stream_start_ns) / smp_period;
    checks++;
    if (latency < LATENCY_MIN - 0.25 || latency > LATENCY_MAX + 0.25)
      fail($sformatf("case %s: the first word left vout %0.1f sample clocks after it entered, expected %0.1f to %0.1f",
                     name, latency, LATENCY_MIN, LATENCY_MAX));
  endtask

  function automatic string case_or(input string fallback);
    string name;
    if ($value$plusargs("case=%s", name))
      return name;
    return fallback;
  endfunction

  // +case may name several cases joined by colons. The list is held at
  // module level, because Icarus takes neither a queue by reference nor an
  // automatic queue.
  string case_list[$];

  task automatic split_cases(input string list);
    int first = 0;
    case_list.delete();
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ":") begin
        case_list.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endtask

  // Each case after the first starts from a fresh rst_n, as the model does
  task automatic play_cases(input string list);
    split_cases(list);
    foreach (case_list[i]) begin
      if (i > 0)
        pulse_rst_n(rst_min_ns);
      play_case(case_list[i]);
    end
  endtask

  // ==========================================================================
  // test=workload
  // ==========================================================================
  task automatic test_workload();
    logic [15:0] queue;
    int          queue_max;

    // QUEUE is sampled while the stream runs and may never pass 240
    case_name = case_or("workload");
    queue_max = 0;
    fork
      play_case(case_name);
      begin
        wait (check_armed);
        while (check_armed) begin
          spi_read(REG_QUEUE, queue);
          checks++;
          if (queue[8:0] > 240)
            fail($sformatf("workload: QUEUE reads %0d, above the limit of 240", queue[8:0]));
          if (queue[8:0] > queue_max)
            queue_max = queue[8:0];
        end
      end
    join
    note($sformatf("workload: QUEUE reached %0d during the stream", queue_max));
    if (queue_max < 200)
      fail($sformatf("workload: QUEUE reached only %0d during the storm sweeps", queue_max));
    $display("FIGURE stream_start_ns %0.1f", first_match_ns);
    $display("FIGURE stream_end_ns %0.1f", last_match_ns);

    // The dense burst must have filled the queue, as read before check.hex
    // clears the counter and the flag
    note($sformatf("workload: DROP_COUNT %0d after the drain", drained_drops));
    if (drained_drops == 16'h0)
      fail("workload: DROP_COUNT is 0, so the queue never filled");
    if (!drained_status[ST_QUEUE_DROP])
      fail($sformatf("workload: STATUS.QUEUE_DROP is clear (STATUS 0x%04h)", drained_status));

    // Clearing of the counter and the W1C bit, whatever check.hex did
    spi_write(REG_DROP_COUNT, 16'h1234);
    spi_expect(REG_DROP_COUNT, 16'h0000, 16'hFFFF, "after a clearing write");
    spi_write(REG_STATUS, 16'h0004);
    spi_expect(REG_STATUS, 16'h0000, 16'h0004, "QUEUE_DROP after writing 1");
  endtask

  // ==========================================================================
  // test=throughput
  // ==========================================================================
  // The sample clock runs at twice the core clock period, 58.75 MHz. The
  // figure is the core clock cycles between the first and the last matching
  // output word over the number of matching words.
  task automatic test_throughput();
    logic [15:0] status;
    real         figure;
    case_name = case_or("throughput");
    play_case(case_name);
    if (sos_count() < 5)
      fail($sformatf("throughput: the case holds %0d sos words, fewer than four full sweeps", sos_count()));
    spi_read(REG_STATUS, status);
    if (status[ST_VIN_OVF])
      fail("throughput: STATUS.VIN_OVF is set");
    if (check_matched < 2) begin
      fail("throughput: no output words matched");
      return;
    end
    figure = real'(last_match_cycles - first_match_cycles) / real'(check_matched);
    $display("FIGURE cycles_per_sample %0.4f", figure);
    note($sformatf("throughput: %0d words matched over %0d core cycles", check_matched,
                   last_match_cycles - first_match_cycles));
    if (figure > 2.0)
      fail($sformatf("throughput: %0.4f core cycles per sample, above 2.0", figure));
  endtask

  // ==========================================================================
  // test=tracks
  // ==========================================================================
  task automatic test_tracks();
    split_cases(case_or("tracks"));
    foreach (case_list[i]) begin
      case_name = case_list[i];
      if (i > 0)
        pulse_rst_n(rst_min_ns);
      play_case(case_name);
      check_slot_records();
    end
    race_stale_claim();
    race_record_load();
  endtask

  // The live bits of every slot's record against the slot counts, and the
  // whole record of some slots beyond N_SLOTS
  task automatic check_slot_records();
    logic [15:0] slots;
    logic [15:0] tracks;
    logic [15:0] word [4];
    int          valid_count;
    int          confirmed_count;

    spi_read(REG_SLOTS, slots);
    spi_read(REG_TRACKS, tracks);
    valid_count     = 0;
    confirmed_count = 0;
    for (int slot = 0; slot < 64; slot += (slot <= slots ? 1 : 7)) begin
      spi_write(REG_REC_SEL, 16'(slot));
      for (int k = (slot < slots ? 3 : 0); k < 4; k++)
        spi_read(REG_REC0 + 7'(k), word[k]);
      checks++;
      if (slot >= slots) begin
        if ({word[3], word[2], word[1], word[0]} != 64'h0)
          fail($sformatf("%s: slot %0d at or above N_SLOTS=%0d reads 0x%04h%04h%04h%04h, not zero",
                         case_name, slot, slots, word[3], word[2], word[1], word[0]));
      end else begin
        valid_count     += word[3][15];
        confirmed_count += word[3][15] & word[3][14];
      end
    end
    if (tracks[7:0] != valid_count || tracks[15:8] != confirmed_count)
      fail($sformatf("%s: TRACKS 0x%04h, but the records show %0d valid and %0d confirmed slots",
                     case_name, tracks, valid_count, confirmed_count));
    if (confirmed_count == 0)
      fail({case_name, ": no slot is confirmed at the end of the case"});
  endtask

  // ==========================================================================
  // Track races
  // ==========================================================================
  // A process of its own drives one valid word per smp_clk edge, a sos word
  // every RACE_SWEEP words from race_sos, and one-word pulses from race_pulse
  // on, race_pri words apart, leaving out the pulse at race_skip. The races
  // run with THRESH 0 and every pulse a little higher than the one before,
  // so a pulse stands above both previous sweeps wherever earlier ones fell.
  localparam int RACE_SWEEP = 500;

  int          race_time;
  int          race_sos;
  int          race_pulse;
  int          race_pri;
  int          race_skip;
  logic [15:0] race_height;
  real         race_driven_ns;
  int          race_count;
  bit          race_free     = 1'b0;
  int          race_requests = 0;
  int          race_served   = 0;

  initial begin
    bit pulse;
    forever begin
      wait (race_requests != race_served);
      for (int i = 0; race_free || i < race_count; i++) begin
        @(negedge smp_clk);
        pulse = (race_time == race_pulse);
        if (pulse)
          race_pulse = (race_pri > 0) ? race_pulse + race_pri : -1;
        if (race_time == race_skip)
          pulse = 1'b0;
        drive_word({14'h0, (race_time - race_sos) % RACE_SWEEP == 0, 1'b1, pulse ? race_height : 16'h0000});
        if (pulse)
          race_height += 16'h0010;
        race_driven_ns = $realtime;
        race_time++;
      end
      race_served++;
    end
  end

  // Words up to and including T = last_time
  task automatic race_run_to(input int last_time);
    race_count = last_time - race_time + 1;
    race_requests++;
    wait (race_served == race_requests);
  endtask

  function automatic real wrap_ns(input real value, input real period);
    return value - period * $floor(value / period);
  endfunction

  // A fresh rst_n, T preset to 0 with the sample clock stopped, and the
  // registers of a race. The word on the pins at the restart is read at
  // T = 1 and is the first sos word. Two whole sweeps of zeros follow, so
  // the history is ready from the third sos word, at T = 2 * RACE_SWEEP + 1.
  task automatic race_setup(input logic [15:0] win_tol, input logic [15:0] stale);
    allow_ns(1.5e6);
    pulse_rst_n(rst_min_ns);
    wait_init_done();
    stop_sample_clock();
    clk_wait(40);
    spi_write(REG_TIME_LO, 16'h0000);
    spi_write(REG_TIME_HI, 16'h0000);
    spi_write(REG_THRESH, 16'h0000);
    spi_write(REG_WIN_TOL, win_tol);
    spi_write(REG_SPAWN_THR, 16'h0002);
    spi_write(REG_TRK_CFG, 16'h00F3);
    spi_write(REG_DECAY, 16'h0000);
    spi_write(REG_STALE, stale);
    spi_write(REG_HIST_CFG, 16'h0000);
    spi_write(REG_CTRL, 16'h000F);
    drive_word({14'h0, 1'b1, 1'b1, 16'h0000});
    race_time   = 2;
    race_sos    = 1;
    race_pulse  = -1;
    race_pri    = 0;
    race_skip   = -1;
    race_height = 16'h0100;
  endtask

  // A stale drop against a claim of the same slot. STALE is 256 words and
  // the track's PRI 128 words. Every second window of the track is let pass
  // with a miss, and a pulse STALE_LATE words late in the next one comes
  // when the track is already stale, so its claim races the stale scan.
  // The scan reads a slot once every 512 clk cycles, and the sample clock
  // is held before each pulse so that the pulse falls at a chosen phase of
  // that period. The phase is stepped until the drop goes first and then
  // halved down to the edge below which the claim goes first. At that edge
  // the claim and the drop meet in one cycle, where the drop is not taken,
  // so the last trials sweep the three cycles below it in 3 ns steps. There
  // the claim comes a cycle or two ahead of a drop that is already decided.
  localparam int STALE_LATE = 56;

  task automatic race_stale_claim();
    real         scan_ns;
    real         phase;
    real         low;
    real         high;
    int          stage;
    int          last;
    int          pulse;
    int          trials;
    int          sweep;
    int          first_errors;
    bit          claimed;
    logic [15:0] tracks;
    logic [15:0] record_low;
    logic [15:0] record_top;

    case_name = "stale race";
    scan_ns   = 512.0 * clk_period;
    race_setup(16'd60, 16'h0001);

    // Spawn in slot 0
    race_pulse = 2 * RACE_SWEEP + 101;
    race_pri   = 128;
    last       = race_pulse + 256;
    start_sample_clock();
    race_run_to(last + 40);
    stop_sample_clock();

    phase        = 0.0;
    low          = 0.0;
    high         = 0.0;
    stage        = 0;
    sweep        = 0;
    trials       = 0;
    first_errors = errors;
    while (trials < 20 && errors == first_errors) begin
      trials++;

      // Pulse at the chosen phase
      pulse      = last + 256 + STALE_LATE;
      race_pulse = pulse;
      race_pri   = 0;
      #(wrap_ns(phase - $realtime - (pulse - race_time + 1) * smp_period, scan_ns));
      start_sample_clock();
      race_run_to(pulse + 60);
      stop_sample_clock();

      // Either the claim went first and the track stays, or the drop did
      // and the record still holds the last claim or spawn
      spi_read(REG_TRACKS, tracks);
      spi_write(REG_REC_SEL, 16'h0000);
      spi_read(REG_REC0, record_low);
      spi_read(REG_REC3, record_top);
      claimed = (record_low == 16'(pulse));
      checks += 2;
      if (claimed && !record_top[15])
        fail($sformatf("%s: slot 0 took the claim of the pulse at T 0x%06h and was dropped all the same (REC3 0x%04h, TRACKS 0x%04h); a claim restarts the age of the track, which stays for STALE * 256 words",
                       case_name, pulse, record_top, tracks));
      else if (!claimed && (record_low != 16'(last) || record_top[15]))
        fail($sformatf("%s: after the pulse at T 0x%06h slot 0 shows REC0 0x%04h and REC3 0x%04h, expected the claim of that pulse or the record of T 0x%06h with valid 0",
                       case_name, pulse, record_low, record_top, last));
      if (tracks[7:0] != 8'(record_top[15]))
        fail($sformatf("%s: TRACKS 0x%04h, but slot 0 reads valid %0d", case_name, tracks, record_top[15]));
      if (errors != first_errors)
        break;

      // The unmatched pulse and two more spawn the track again
      if (claimed) begin
        last = pulse;
      end else begin
        race_pulse = pulse + 128;
        race_pri   = 128;
        last       = pulse + 256;
        start_sample_clock();
        race_run_to(last + 40);
        stop_sample_clock();
      end

      // Next phase
      if (stage == 0 && !claimed) begin
        stage = 1;
        high  = phase;
        low   = phase - 1280.0;
      end else if (stage == 0) begin
        phase += 1100.0;
      end else if (stage == 1 && claimed) begin
        low = phase;
      end else if (stage == 1) begin
        high = phase;
      end else if (claimed) begin
        sweep = (sweep + 1) % 9;
      end else begin
        high  = phase;
        sweep = 0;
      end
      if (stage == 1 && high - low <= 10.0)
        stage = 2;
      if (stage == 1)
        phase = (low + high) / 2.0;
      else if (stage == 2)
        phase = high - 3.0 * (sweep + 1);
    end
    note($sformatf("%s: %0d trials, stage %0d, phase %0.1f ns", case_name, trials, stage, wrap_ns(phase, scan_ns)));
    start_sample_clock();
  endtask

  // Record loads against claims. The interferer has a PRI of 23 words, and
  // the pulse before each aimed one is left out, so the aimed claim clears
  // a miss and a record joined from both sides of it shows. The REC_SEL
  // write ends at an offset from the aimed pulse, which is halved between a
  // load that returns the record before the claim and one that returns the
  // record after it. The outcome near that edge moves by a cycle with the
  // phase of the pulse against clk, so the last loads sweep from two cycles
  // before that edge to three after it in 3 ns steps.
  task automatic race_record_load();
    real         offset;
    real         low;
    real         high;
    real         edge_ns;
    int          first;
    int          target;
    int          stage;
    int          sweep;
    int          loads;
    int          first_errors;
    bit          after;
    logic [15:0] record_low;
    logic [15:0] record_top;

    case_name = "record race";
    race_setup(16'd4, 16'h0000);

    // Spawn at the third pulse, then claims
    first      = 2 * RACE_SWEEP + 101;
    race_pulse = first;
    race_pri   = 23;
    race_free  = 1'b1;
    race_count = 0;
    race_requests++;
    start_sample_clock();
    wait (race_time > first + 10 * 23);

    low          = -160.0;
    high         = 320.0;
    offset       = (low + high) / 2.0;
    stage        = 1;
    sweep        = 0;
    loads        = 0;
    first_errors = errors;
    while (loads < 22 && errors == first_errors) begin
      loads++;

      // The first pulse far enough ahead for a whole frame
      edge_ns = $realtime + 23.5 * spi_period - offset + 40.0;
      target  = race_time - 1 + int'($ceil((edge_ns - race_driven_ns - smp_period / 2.0) / smp_period));
      target  = first + 23 * ((target - first + 22) / 23);
      edge_ns = race_driven_ns + smp_period / 2.0 + (target - race_time + 1) * smp_period;
      race_skip = target - 23;

      // The 24th rising edge of spi_sclk at the offset from that pulse
      #(edge_ns + offset - 23.5 * spi_period - $realtime);
      spi_write(REG_REC_SEL, 16'h0000);
      spi_read(REG_REC0, record_low);
      spi_read(REG_REC3, record_top);
      after = (record_low == 16'(target));
      checks++;
      if (after && (record_top[13:10] != 4'd0 || !record_top[15]))
        fail($sformatf("%s: a load at %0.1f ns from the pulse at T 0x%06h returns last 0x%04h with misses %0d and valid %0d, expected misses 0 and valid 1 after that claim",
                       case_name, offset, target, record_low, record_top[13:10], record_top[15]));
      else if (!after && (record_low != 16'(target - 46) || record_top[13:10] != 4'd1 || !record_top[15]))
        fail($sformatf("%s: a load at %0.1f ns from the pulse at T 0x%06h returns last 0x%04h with misses %0d and valid %0d, expected the record as it stands before that claim (last 0x%04h, misses 1, valid 1) or after it (last 0x%04h, misses 0, valid 1)",
                       case_name, offset, target, record_low, record_top[13:10], record_top[15],
                       16'(target - 46), 16'(target)));

      // Next offset
      if (stage == 1 && after)
        high = offset;
      else if (stage == 1)
        low = offset;
      else
        sweep++;
      if (stage == 1 && high - low < 6.0)
        stage = 2;
      if (stage == 1)
        offset = (low + high) / 2.0;
      else
        offset = (low + high) / 2.0 - 18.0 + 3.0 * sweep;
    end
    note($sformatf("%s: %0d loads, stage %0d, offset %0.1f ns", case_name, loads, stage, offset));
    race_free = 1'b0;
    wait (race_served == race_requests);
  endtask

  // ==========================================================================
  // test=review
  // ==========================================================================
  task automatic test_review();
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("review: no +case=<folder> given");
      return;
    end
    play_cases(case_name);
  endtask

  // ==========================================================================
  // test=spi
  // ==========================================================================
  // Read-write registers: address, reset value and implemented bits
  localparam int RW_COUNT = 10;
  logic [6:0]  rw_addr  [RW_COUNT] = '{REG_CTRL, REG_THRESH, REG_WIN_TOL, REG_SPAWN_THR, REG_TRK_CFG,
                                      REG_GUARD, REG_DECAY, REG_STALE, REG_HIST_CFG, REG_REC_SEL};
  logic [15:0] rw_reset [RW_COUNT] = '{16'h0000, 16'h0400, 16'h0004, 16'h0004, 16'h0043,
                                      16'h0002, 16'h0010, 16'h0400, 16'h0100, 16'h0000};
  logic [15:0] rw_mask  [RW_COUNT] = '{16'h000F, 16'hFFFF, 16'h00FF, 16'hFFFF, 16'h00FF,
                                      16'h00FF, 16'h00FF, 16'h7FFF, 16'hFF0F, 16'h003F};

  logic [15:0] pattern_list [2] = '{16'hA5C3, 16'h5A3C};
  int          cut_list [4]     = '{8, 9, 16, 23};
  logic [6:0]  read_only [10] = '{REG_ID, REG_TRACKS, REG_SWEEP_LO, REG_SWEEP_HI, REG_QUEUE, REG_SLOTS,
                                  REG_REC0, REG_REC1, REG_REC2, REG_REC3};

  function automatic bit is_defined(input logic [6:0] addr);
    return addr <= 7'h09 || (addr >= 7'h10 && addr <= 7'h1E);
  endfunction

  task automatic check_reset_values(input string when, input logic [15:0] slots);
    for (int i = 0; i < RW_COUNT; i++)
      spi_expect(rw_addr[i], rw_reset[i], rw_mask[i], when);
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, when);
    spi_expect(REG_STATUS, 16'h0100, 16'h031F, when);
    spi_expect(REG_DROP_COUNT, 16'h0000, 16'hFFFF, when);
    spi_expect(REG_SKIP_COUNT, 16'h0000, 16'hFFFF, when);
    spi_expect(REG_TRACKS, 16'h0000, 16'hFFFF, when);
    spi_expect(REG_QUEUE, 16'h0000, 16'h01FF, when);
    spi_expect(REG_SLOTS, slots, 16'hFFFF, when);
    for (int k = 0; k < 4; k++)
      spi_expect(REG_REC0 + 7'(k), 16'h0000, 16'hFFFF, when);
  endtask

  task automatic test_spi();
    logic [15:0] value;
    logic [15:0] slots;
    logic [15:0] pattern;
    logic [15:0] low_half;
    logic [15:0] high_half;
    logic [23:0] time_value;
    real         written_ns;
    real         read_ns;
    int          elapsed;
    int          sample_slots [6];

    allow_ns(4.0e6);

    // The model's register case, then the bench's own checks from a fresh reset
    play_case(case_or("spi"));
    pulse_rst_n(rst_min_ns);
    wait_init_done();

    // Reset values
    spi_read(REG_SLOTS, slots);
    if (slots < 24 || slots > 40)
      fail($sformatf("SLOTS reads %0d, outside 24 to 40", slots));
    check_reset_values("at reset", slots);
    spi_expect(REG_SWEEP_LO, 16'h0000, 16'hFFFF, "at reset");
    spi_expect(REG_SWEEP_HI, 16'h0000, 16'h00FF, "at reset");

    // Read and write registers, two patterns each
    foreach (pattern_list[p]) begin
      pattern = pattern_list[p];
      for (int i = 0; i < RW_COUNT; i++)
        spi_write(rw_addr[i], pattern ^ 16'(i * 16'h1111));
      for (int i = 0; i < RW_COUNT; i++)
        spi_expect(rw_addr[i], pattern ^ 16'(i * 16'h1111), rw_mask[i], "read back");
    end

    // Unused addresses read 0 and ignore writes. Besides the gaps of the map
    // they include every defined address with bit 5 or bit 6 inverted, where
    // a decoder that drops an address bit would alias.
    for (int a = 0; a < 128; a++)
      if (!is_defined(7'(a)) && (a < 7'h20 || is_defined(7'(a & 7'h1F))))
        spi_write(7'(a), 16'hFFFF);
    for (int a = 0; a < 128; a++)
      if (!is_defined(7'(a)) && (a < 7'h20 || is_defined(7'(a & 7'h1F))))
        spi_expect(7'(a), 16'h0000, 16'hFFFF, "unused address");
    for (int i = 0; i < RW_COUNT; i++)
      spi_expect(rw_addr[i], pattern_list[1] ^ 16'(i * 16'h1111), rw_mask[i],
                 "after writes to unused addresses");

    // Read-only registers ignore writes
    foreach (read_only[i])
      spi_write(read_only[i], 16'hFFFF);
    spi_write(REG_STATUS, 16'hFCE3);
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "after a write");
    spi_expect(REG_STATUS, 16'h0100, 16'h031F, "after writes of ones");
    spi_expect(REG_TRACKS, 16'h0000, 16'hFFFF, "after a write");
    spi_expect(REG_QUEUE, 16'h0000, 16'h01FF, "after a write");
    spi_expect(REG_SLOTS, slots, 16'hFFFF, "after a write");
    spi_expect(REG_SWEEP_LO, 16'h0000, 16'hFFFF, "after a write");
    for (int k = 0; k < 4; k++)
      spi_expect(REG_REC0 + 7'(k), 16'h0000, 16'hFFFF, "after a write");

    // Frames that end early have no effect
    for (int bits = 1; bits < 24; bits += 3) begin
      spi_frame({1'b1, REG_THRESH, 16'h0BAD}, value, bits);
      spi_expect(REG_THRESH, pattern_list[1] ^ 16'h1111, 16'hFFFF,
                 $sformatf("after a frame cut at %0d bits", bits));
    end
    spi_frame({1'b1, REG_THRESH, 16'h0BAD}, value, 23);
    spi_expect(REG_THRESH, pattern_list[1] ^ 16'h1111, 16'hFFFF, "after a frame cut at 23 bits");

    // Records read zero after the fill, at both ends of the slots and beyond
    sample_slots = '{0, 1, int'(slots) - 1, int'(slots), int'(slots) + 1, 63};
    foreach (sample_slots[i]) begin
      spi_write(REG_REC_SEL, 16'(sample_slots[i]));
      spi_expect(REG_REC_SEL, 16'(sample_slots[i]), 16'h003F, "slot select");
      for (int k = 0; k < 4; k++)
        spi_expect(REG_REC0 + 7'(k), 16'h0000, 16'hFFFF,
                   $sformatf("record of slot %0d after the fill", sample_slots[i]));
    end

    // Restore the reset values for the video checks below
    for (int i = 0; i < RW_COUNT; i++)
      spi_write(rw_addr[i], rw_reset[i]);

    // Time base: preset across the wrap of T, then the running count
    spi_write(REG_TIME_LO, 16'hFFE0);
    spi_write(REG_TIME_HI, 16'h00FF);
    written_ns = spi_last_rise_ns;
    spi_read(REG_TIME_LO, low_half);
    read_ns = spi_eighth_rise_ns;
    spi_read(REG_TIME_HI, high_half);
    time_value = {high_half[7:0], low_half};
    elapsed    = int'((read_ns - written_ns) / smp_period);
    if (int'(24'(time_value - 24'hFFFFE0)) < elapsed - 4 || int'(24'(time_value - 24'hFFFFE0)) > elapsed + 4)
      fail($sformatf("TIME after a preset of 0xFFFFE0: seen 0x%06h, expected 0x%06h within 4 words",
                     time_value, 24'(24'hFFFFE0 + elapsed)));

    // The high half comes from the read of TIME_LO, so the two reads agree
    // even when T[23:16] steps between them.
    spi_write(REG_TIME_LO, 16'hFF90);
    spi_write(REG_TIME_HI, 16'h0012);
    spi_read(REG_TIME_LO, low_half);
    repeat (400) @(posedge smp_clk);
    spi_read(REG_TIME_HI, high_half);
    if (low_half < 16'hFF90 || high_half[7:0] != 8'h12)
      fail($sformatf("TIME read across a step of T[23:16]: seen 0x%02h%04h, expected 0x12 with a low half from 0xFF90",
                     high_half[7:0], low_half));
    spi_read(REG_TIME_LO, low_half);
    spi_read(REG_TIME_HI, high_half);
    if (high_half[7:0] != 8'h13)
      fail($sformatf("TIME_HI after a new read of TIME_LO: expected 0x13, seen 0x%02h", high_half[7:0]));

    // Reads of TIME_LO that end early leave the latch alone. A whole read
    // latches 0x1B, and the ended reads come once T has passed 0x1C0000.
    spi_write(REG_TIME_LO, 16'hFF00);
    spi_write(REG_TIME_HI, 16'h001B);
    spi_read(REG_TIME_LO, low_half);
    checks++;
    if (low_half < 16'hFF00) begin
      fail($sformatf("TIME_LO just after a preset of 0x1BFF00: seen 0x%04h, expected 0xFF00 or more", low_half));
    end else begin
      repeat (int'(16'hFFFF - low_half) + 40) @(posedge smp_clk);
      foreach (cut_list[i])
        spi_frame({1'b0, REG_TIME_LO, 16'h0000}, value, cut_list[i]);
      spi_read(REG_TIME_HI, high_half);
      checks++;
      if (high_half[7:0] != 8'h1B)
        fail($sformatf("TIME_HI after TIME_LO reads ended at 8, 9, 16 and 23 bits: expected 0x1B from the last whole read, seen 0x%02h (a frame that ends early has no effect)",
                       high_half[7:0]));
    end
    spi_write(REG_TIME_LO, 16'h0000);
    spi_write(REG_TIME_HI, 16'h0000);

    // Sweep period and history ready from three sos words 1000 words apart
    spi_expect(REG_STATUS, 16'h0000, 16'h0200, "HIST_READY before any sweep");
    drive_sweeps(3, 1000);
    spi_expect(REG_SWEEP_LO, 16'd1000, 16'hFFFF, "after sweeps of 1000 words");
    spi_expect(REG_SWEEP_HI, 16'h0000, 16'h00FF, "after sweeps of 1000 words");
    spi_expect(REG_STATUS, 16'h0200, 16'h0200, "HIST_READY after three sos words");
    drive_sweeps(2, 1200);
    spi_expect(REG_SWEEP_LO, 16'd1200, 16'hFFFF, "after sweeps of 1200 words");
    spi_expect(REG_STATUS, 16'h0300, 16'h031F, "after the sweeps");

    // Sweeps of 40 words, some 94 clk cycles, leave the predictor too little
    // time for the 128 writes that clear the next bitmap.
    spi_write(REG_CTRL, 16'h0004);
    drive_sweeps(4, 40);
    spi_write(REG_CTRL, 16'h0000);
    spi_expect(REG_STATUS, 16'h0010, 16'h0010, "PRED_LATE after sweeps of 40 words");
    spi_write(REG_STATUS, 16'h0010);
    spi_expect(REG_STATUS, 16'h0000, 16'h0010, "PRED_LATE after writing 1");

    // A time base preset between two sos words sets the sweep period, so
    // SWEEP_HI is reached without a sweep of 2^16 words
    stop_sample_clock();
    clk_wait(40);
    spi_write(REG_TIME_LO, 16'h0000);
    spi_write(REG_TIME_HI, 16'h0000);
    drive_word({14'h0, 1'b1, 1'b1, 16'h0});
    #(smp_period / 2.0);
    start_sample_clock();
    @(negedge smp_clk);
    drive_word(32'h0);
    repeat (9) @(negedge smp_clk);
    stop_sample_clock();
    clk_wait(40);
    spi_write(REG_TIME_LO, 16'hA3C7);
    spi_write(REG_TIME_HI, 16'h005A);
    drive_word({14'h0, 1'b1, 1'b1, 16'h0});
    #(smp_period / 2.0);
    start_sample_clock();
    @(negedge smp_clk);
    drive_word(32'h0);
    repeat (20) @(negedge smp_clk);
    spi_expect(REG_SWEEP_LO, 16'hA3C7, 16'hFFFF, "after sos words at T 0 and 0x5AA3C7");
    spi_expect(REG_SWEEP_HI, 16'h005A, 16'h00FF, "after sos words at T 0 and 0x5AA3C7");

    // Words at 100 MHz outrun the core, which reads one every two cycles
    smp_period = 10.0;
    repeat (300) @(negedge smp_clk);
    smp_period = 20.0;
    repeat (20) @(negedge smp_clk);
    spi_expect(REG_STATUS, 16'h0001, 16'h0001, "VIN_OVF after words at 100 MHz");
    spi_write(REG_STATUS, 16'h0003);
    spi_expect(REG_STATUS, 16'h0001, 16'h0001, "VIN_OVF after writing 1");
    pulse_rst_n(rst_min_ns);
    wait_init_done();
    spi_expect(REG_STATUS, 16'h0000, 16'h0003, "FIFO flags after rst_n");
  endtask

  // sos words a given number of words apart, then idle words
  task automatic drive_sos_words(input int count, input int spacing);
    for (int s = 0; s < count; s++)
      for (int w = 0; w < spacing; w++) begin
        @(negedge smp_clk);
        drive_word({14'h0, w == 0, 1'b1, 16'h0});
      end
    @(negedge smp_clk);
    drive_word(32'h0);
    repeat (20) @(negedge smp_clk);
  endtask

  // Idle sweeps with the sample clock running: one sos word every period
  task automatic drive_sweeps(input int count, input int period);
    for (int s = 0; s < count; s++)
      for (int w = 0; w < period; w++) begin
        @(negedge smp_clk);
        drive_word({14'h0, w == 0, 1'b1, 16'(w)});
      end
    @(negedge smp_clk);
    drive_word({14'h0, 1'b1, 1'b1, 16'h0});
    @(negedge smp_clk);
    drive_word(32'h0);
    repeat (20) @(negedge smp_clk);
  endtask

  // ==========================================================================
  // test=jtag
  // ==========================================================================
  task automatic test_jtag();
    logic [3:0]  captured;
    logic [13:0] mbist;
    logic [63:0] value;
    logic [15:0] id_value;
    bit          out_bit;

    allow_ns(2.0e6);

    // IDCODE from Test-Logic-Reset without an instruction scan
    tap_expect_idcode("after trst_n");

    // Instructions and their registers
    tap_shift_ir(IR_BYPASS, captured);
    tap_expect_bypass("with 1111");
    tap_shift_ir(IR_IDCODE, captured);
    tap_expect_idcode("with 0001");
    for (int code = 0; code < 16; code++)
      if (code > 3 && code != 15) begin
        tap_shift_ir(4'(code), captured);
        tap_expect_bypass($sformatf("with unused code %04b", code));
      end
    tap_shift_ir(IR_BYPASS, captured);
    tap_shift_ir(IR_BYPASS, captured);
    tap_expect_bypass("after a second IR scan");
    tap_shift_ir(4'b0000, captured);
    tap_expect_bypass("with code 0000");

    // Five tms ones return to Test-Logic-Reset and IDCODE
    tap_reset_by_tms();
    tap_expect_idcode("after five tms ones");

    // Pause states in the middle of a scan
    tap_shift_dr_paused(32, 13, 64'h0, value);
    if (value[31:0] !== IDCODE)
      fail($sformatf("IDCODE through Pause-DR: expected 0x%08h, seen 0x%08h on tdo", IDCODE, value[31:0]));
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_step(1'b0, IR_BYPASS[0], out_bit);
    captured[0] = out_bit;
    tap_step(1'b1, IR_BYPASS[1], out_bit);
    captured[1] = out_bit;
    tap_move(1'b0);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_step(1'b0, IR_BYPASS[2], out_bit);
    captured[2] = out_bit;
    tap_step(1'b1, IR_BYPASS[3], out_bit);
    captured[3] = out_bit;
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== 4'b0001)
      fail($sformatf("Capture-IR through Pause-IR loaded %04b, expected 0001, seen on tdo", captured));
    tap_expect_bypass("loaded through Pause-IR");

    // An instruction scan with no Shift-IR state updates the captured 0001
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_expect_idcode("after an instruction scan from Capture-IR to Exit1-IR");

    // Select-IR-Scan with tms high returns to Test-Logic-Reset
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_idle = 1'b0;
    tap_expect_idcode("after Select-IR-Scan to Test-Logic-Reset");

    // A scan straight from Update-DR into the next Select-DR-Scan
    tap_instruction(IR_MBIST);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 14; i++)
      tap_step(i == 13, i == 1, out_bit);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 14; i++) begin
      tap_step(i == 13, 1'b0, out_bit);
      mbist[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (mbist !== 14'h0002)
      fail($sformatf("MBIST scan from Update-DR into Select-DR-Scan: expected 0x0002, seen 0x%04h on tdo", mbist));

    // An MBIST scan through Pause-DR, and one with no Shift-DR state
    tap_shift_dr_paused(14, 5, 64'h0, value);
    if (value[13:0] !== 14'h0)
      fail($sformatf("MBIST capture through Pause-DR: expected 0, seen 0x%04h on tdo", value[13:0]));
    tap_shift_dr_paused(0, 0, 64'h0, value);
    tap_shift_dr(14, 64'h0, value);
    if (value[13:0] !== 14'h0)
      fail($sformatf("MBIST after a scan with no shift: expected 0, seen 0x%04h on tdo", value[13:0]));

    // MBIST register captures MODE and START as last written
    mbist_access(1'b0, 1'b1, mbist);
    mbist_access(1'b0, 1'b0, mbist);
    if (mbist[1:0] != 2'b10 || mbist[13:2] != 0)
      fail($sformatf("MBIST capture after MODE 0 START 1: expected 0x0002, seen 0x%04h on tdo", mbist));
    mbist_access(1'b0, 1'b0, mbist);
    if (mbist != 14'h0)
      fail($sformatf("MBIST capture after MODE 0 START 0: expected 0, seen 0x%04h on tdo", mbist));

    // QUIET holds the listed outputs low in test mode
    vout_clk_watch = 1'b0;
    tap_instruction(IR_SCAN_CTRL);
    scan_quiet(1'b1);
    test_mode = 1'b1;
    check_quiet(1'b1, "QUIET 1 in test mode");
    scan_quiet(1'b0);
    check_quiet(1'b1, "after an Update-DR of QUIET 0 in test mode");
    test_mode = 1'b0;
    check_quiet(1'b0, "QUIET 1 with test_mode low");

    // rst_n leaves QUIET alone, trst_n clears it
    pulse_rst_n(rst_min_ns);
    test_mode = 1'b1;
    check_quiet(1'b1, "after rst_n alone");
    test_mode = 1'b0;
    pulse_trst_n(TRST_MIN_NS);
    test_mode = 1'b1;
    check_quiet(1'b0, "after trst_n");
    test_mode = 1'b0;
    vout_clk_watch = 1'b1;
    tap_expect_idcode("after trst_n with test_mode back low");

    // In test mode rst_n acts directly, without its synchronizers, which
    // have released again before test_mode falls
    wait_init_done();
    spi_write(REG_THRESH, 16'h5A5A);
    spi_expect(REG_THRESH, 16'h5A5A, 16'hFFFF, "before a reset in test mode");
    test_mode = 1'b1;
    vout_clk_watch = 1'b0;
    pulse_rst_n(rst_min_ns);
    clk_wait(10);
    test_mode = 1'b0;
    vout_clk_watch = 1'b1;
    wait_init_done();
    spi_expect(REG_THRESH, 16'h0400, 16'hFFFF, "after rst_n in test mode");
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "after test mode");

    // While rst_n is held low in test mode, both domains are in reset at
    // once: the SPI port ignores a read and the video outputs stay low
    test_mode = 1'b1;
    vout_clk_watch = 1'b0;
    rst_n = 1'b0;
    clk_wait(4);
    drive_word({14'h0, 1'b1, 1'b1, 16'hFF5A});
    spi_read(REG_ID, id_value);
    checks++;
    if (id_value !== 16'h0)
      fail($sformatf("SPI read of ID while rst_n is held in test mode: expected 0, seen 0x%04h on spi_miso",
                     id_value));
    checks++;
    if ({vout_sos, vout_valid, vout_data[15:8]} !== 10'h0)
      fail($sformatf("vout_sos, vout_valid, vout_data[15:8] read 0x%03h while rst_n is held in test mode",
                     {vout_sos, vout_valid, vout_data[15:8]}));
    drive_word(32'h0);
    rst_n = 1'b1;
    clk_wait(10);
    test_mode = 1'b0;
    vout_clk_watch = 1'b1;
    wait_init_done();
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "after rst_n held in test mode");
  endtask

  task automatic scan_quiet(input bit quiet);
    logic [63:0] ignored;
    tap_shift_dr(1, {63'h0, quiet}, ignored);
  endtask

  // With quiet expected, vout_clk, vout_sos, vout_valid, vout_data[15:8] and
  // spi_miso stay low over 20 sample clocks while a busy word is driven.
  task automatic check_quiet(input bit quiet, input string when);
    int          clock_edges;
    bit          high_seen;
    logic [15:0] value;
    drive_word({14'h0, 1'b0, 1'b1, 16'hFF5A});
    clock_edges = 0;
    high_seen   = 1'b0;
    fork
      begin
        repeat (20) @(posedge smp_clk);
      end
      forever begin
        @(vout_clk or vout_sos or vout_valid or vout_data[15:8] or spi_miso);
        if (vout_clk)
          clock_edges++;
        if (vout_sos || vout_valid || vout_data[15:8] != 0 || spi_miso)
          high_seen = 1'b1;
      end
    join_any
    disable fork;
    if (quiet) begin
      if (clock_edges != 0 || high_seen)
        fail($sformatf("%s: vout_clk rose %0d times or a quiet output went high", when, clock_edges));
      spi_check_idle = 1'b0;
      spi_read(REG_ID, value);
      spi_check_idle = 1'b1;
      if (value != 16'h0)
        fail($sformatf("%s: spi_miso carried 0x%04h during a read", when, value));
    end else if (clock_edges < 15)
      fail($sformatf("%s: vout_clk rose only %0d times in 20 sample clocks", when, clock_edges));
    drive_word(32'h0);
  endtask

  // ==========================================================================
  // Reset pulses
  // ==========================================================================
  // rst_n rises at an arbitrary point of clk. trst_n is released on a falling
  // edge of tck, so the next rising edge is the first tck cycle after it.
  task automatic pulse_rst_n(input real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  task automatic pulse_trst_n(input real length_ns);
    if (tck)
      @(negedge tck);
    #(tck_period - length_ns);
    trst_n = 1'b0;
    #(length_ns);
    trst_n   = 1'b1;
    tap_idle = 1'b0;
  endtask

  // First clk cycle after the clk domain leaves reset, which is the second
  // rising edge after rst_n rises
  task automatic after_rst_n_release();
    @(posedge clk);
    @(posedge clk);
    #(clk_period / 4.0);
  endtask

  // ==========================================================================
  // test=mbist and test=mbist_fault
  // ==========================================================================
  string macro_names [10] = '{"u_hist.u_mem0", "u_hist.u_mem1", "u_hist.u_mem2", "u_hist.u_mem3",
                              "u_hist.u_mem4", "u_hist.u_mem5", "u_trk.u_desc_mem", "u_trk.u_rec_mem",
                              "u_trk.u_pri_mem", "u_pred.u_bitmap_mem"};

  real mbist_start_ns;

  task automatic mbist_start();
    logic [13:0] captured;
    mbist_access(1'b1, 1'b0, captured);
    mbist_access(1'b1, 1'b1, captured);
    mbist_start_ns = $realtime;
  endtask

  // Polls until DONE, with PASS and FAIL reading zero until then. The two
  // March C- passes take about 20,500 clk cycles, so DONE before 140 us
  // means that part of the March was left out.
  task automatic mbist_wait_done(output logic [13:0] result, output bit done);
    done = 1'b0;
    if ($realtime - mbist_start_ns < 140.0e3)
      #(140.0e3 - ($realtime - mbist_start_ns));
    for (int i = 0; i < 200 && !done; i++) begin
      mbist_access(1'b1, 1'b1, result);
      checks++;
      if (result[1:0] != 2'b11)
        fail($sformatf("MBIST capture: MODE and START read %02b, written 11", result[1:0]));
      done = result[MB_DONE];
      if (!done && result[13:3] != 0)
        fail($sformatf("MBIST capture: PASS or FAIL set while DONE is low (0x%04h)", result));
      if (!done)
        #(2.5e3);
      else if (i == 0)
        fail("MBIST: DONE was set at the first poll, 140 us after START");
      else
        note($sformatf("MBIST: DONE seen %0.1f us after START", ($realtime - mbist_start_ns) / 1000.0));
    end
    if (!done)
      fail("MBIST: DONE did not rise within 700 us");
  endtask

  task automatic mbist_end();
    logic [13:0] captured;
    mbist_access(1'b0, 1'b0, captured);
    wait_init_done();
  endtask

  task automatic test_mbist();
    logic [13:0] result;
    bit          done;

    // With two cases or more the first one runs before MBIST, so the
    // read-data registers hold functional data when the March starts. MBIST
    // keeps the registers, so that case's W1C flags are cleared here.
    allow_ns(3.0e6);
    case_list.delete();
    if ($value$plusargs("case=%s", case_name))
      split_cases(case_name);
    if (case_list.size() > 1) begin
      play_case(case_list[0]);
      void'(case_list.pop_front());
      spi_write(REG_STATUS, 16'h001C);
    end
    wait_init_done();
    mbist_start();

    // Window for power: all ten macros run the March for at least 140 us
    $display("FIGURE mbist_start_ns %0.1f", mbist_start_ns);
    $display("FIGURE mbist_end_ns %0.1f", mbist_start_ns + 140.0e3);

    // Registers and the SPI port keep working in MBIST mode
    spi_expect(REG_ID, CHIP_ID, 16'hFFFF, "during MBIST");
    spi_write(REG_THRESH, 16'h1357);
    spi_expect(REG_THRESH, 16'h1357, 16'hFFFF, "during MBIST");
    spi_expect(REG_STATUS, 16'h0000, 16'h0100, "INIT_DONE during MBIST");

    mbist_wait_done(result, done);
    if (done && (!result[MB_PASS] || result[13:4] != 0))
      fail($sformatf("MBIST on fault-free memories: expected PASS 1 and FAIL 0, seen 0x%04h on tdo", result));

    // A level of START that stays high starts nothing
    mbist_access(1'b1, 1'b1, result);
    #(20.0e3);
    mbist_access(1'b1, 1'b1, result);
    if (!result[MB_DONE])
      fail("MBIST: DONE fell while START stayed high");

    // START low and high again gives a second run
    mbist_start();
    #(10.0e3);
    mbist_access(1'b1, 1'b1, result);
    if (result[MB_DONE])
      fail("MBIST: DONE still set 10 us after a new START");
    mbist_wait_done(result, done);
    if (done && (!result[MB_PASS] || result[13:4] != 0))
      fail($sformatf("MBIST second run: expected PASS 1 and FAIL 0, seen 0x%04h on tdo", result));

    // Leaving MBIST mode runs the fill and restores normal operation
    mbist_end();
    spi_expect(REG_THRESH, 16'h1357, 16'hFFFF, "after MBIST");
    spi_write(REG_THRESH, 16'h0400);
    foreach (case_list[i]) begin
      after_mbist = 1'b1;
      play_case(case_list[i]);
    end

    // Functional traffic leaves the result of the last run alone
    mbist_access(1'b0, 1'b0, result);
    checks++;
    if (result !== 14'h000C)
      fail($sformatf("MBIST register after MODE 0 and traffic: expected DONE 1, PASS 1, FAIL 0 (0x000C), seen 0x%04h on tdo",
                     result));
  endtask

  // +mem_fault names one macro, a list joined by colons or "all"
  task automatic test_mbist_fault();
    logic [13:0] result;
    logic [9:0]  expected;
    string       fault;
    string       part;
    int          first;
    bit          known;
    bit          done;

    allow_ns(2.0e6);
    if (!$value$plusargs("mem_fault=%s", fault)) begin
      fail("mbist_fault: no +mem_fault=<macro> given");
      return;
    end
    expected = (fault == "all") ? 10'h3FF : 10'h000;
    first    = 0;
    for (int i = 0; i <= fault.len() && fault != "all"; i++)
      if (i == fault.len() || fault[i] == ":") begin
        part  = fault.substr(first, i - 1);
        known = 1'b0;
        foreach (macro_names[k])
          if (macro_names[k] == part) begin
            expected[k] = 1'b1;
            known       = 1'b1;
          end
        if (!known) begin
          fail({"mbist_fault: ", part, " is not one of the ten macros"});
          return;
        end
        first = i + 1;
      end

    wait_init_done();
    mbist_start();
    mbist_wait_done(result, done);
    checks++;
    if (done && (result[MB_PASS] || result[13:4] != expected))
      fail($sformatf("MBIST with %s faulty: expected PASS 0 and FAIL 0x%03h, seen PASS %0d and FAIL 0x%03h on tdo",
                     fault, expected, result[MB_PASS], result[13:4]));

    // rst_n clears the result, and the START level still high starts nothing
    pulse_rst_n(rst_min_ns);
    #(5.0e3);
    mbist_access(1'b1, 1'b1, result);
    if (result[13:2] != 0)
      fail($sformatf("MBIST after rst_n: DONE, PASS and FAIL must read 0, seen 0x%04h on tdo", result));
    mbist_end();
  endtask

  // ==========================================================================
  // test=resets, MBIST result
  // ==========================================================================
  // rst_n clears the MBIST result (interface section 6), and the TAP takes
  // PASS and FAIL one tck cycle after its synchronized DONE rises (section
  // 5.2). A run ends while tck is stopped in Run-Test/Idle, so the bench
  // knows the tck edges on which the TAP sees DONE. rst_n falls after the
  // second edge, when DONE is synchronized, and before the third, when the
  // result is taken; the capture on the fourth edge still reads DONE set
  // through the synchronizer, and PASS and FAIL must read the cleared result.
  task automatic test_mbist_reset();
    logic [13:0] result;
    bit          out_bit;

    allow_ns(1.5e6);
    wait_init_done();
    mbist_start();

    // The TAP rests in Run-Test/Idle while the two March C- passes run,
    // about 20,500 clk cycles
    tck_run = 1'b0;
    wait (tck_idle);
    clk_wait(30000);

    // Edge 1 stays in Run-Test/Idle, edge 2 goes to Select-DR-Scan, edge 3
    // to Capture-DR, and edge 4 captures
    tms     = 1'b0;
    tdi     = 1'b0;
    tck_run = 1'b1;
    @(negedge tck);
    tms = 1'b1;
    @(negedge tck);
    rst_n = 1'b0;
    tms   = 1'b0;
    @(negedge tck);
    tap_move(1'b0);
    for (int i = 0; i < 14; i++) begin
      tap_step(i == 13, i < 2, out_bit);
      result[i] = out_bit;
    end
    tap_move(1'b1);
    tap_move(1'b0);
    rst_n = 1'b1;
    checks++;
    if (result[1:0] != 2'b11 || !result[MB_DONE])
      fail($sformatf("MBIST capture two tck cycles after the run ended: expected MODE, START and DONE 1, seen 0x%04h on tdo",
                     result));
    else if (result[13:3] != 0)
      fail($sformatf("MBIST capture after rst_n fell: PASS and FAIL must read the cleared result 0, seen 0x%04h on tdo",
                     result));

    // Once the synchronizer has seen DONE fall, the register reads 0
    #(5.0e3);
    mbist_access(1'b1, 1'b1, result);
    checks++;
    if (result[13:2] != 0)
      fail($sformatf("MBIST after rst_n: DONE, PASS and FAIL must read 0, seen 0x%04h on tdo", result));
    mbist_end();
  endtask

  // ==========================================================================
  // test=resets
  // ==========================================================================
  // Called as the reset ends: the SPI frame starts in the first clk cycle
  // out of reset, the JTAG scan in the first tck cycle.
  task automatic access_after_reset(input string which, input bit rst_was_pulsed, input bit tap_was_reset);
    logic [15:0] value;
    fork
      begin
        if (rst_was_pulsed)
          after_rst_n_release();
        spi_read(REG_ID, value);
        if (value !== CHIP_ID)
          fail($sformatf("first SPI read after %s: expected 0x%04h, seen 0x%04h on spi_miso", which, CHIP_ID, value));
      end
      begin
        if (tap_was_reset)
          tap_expect_idcode({"in the first tck cycle after ", which});
        else
          tap_expect_bypass({"in the first tck cycle after ", which});
      end
    join
  endtask

  task automatic check_outputs_cleared(input string when);
    if ({vout_sos, vout_valid, vout_data} !== 18'h0)
      fail($sformatf("%s: vout 0x%05h while rst_n is low", when, {vout_sos, vout_valid, vout_data}));
  endtask

  task automatic test_resets();
    bit          loaded;
    logic [13:0] result;
    logic [15:0] value;
    bit          done;
    int          half_words;

    case_name = case_or("tracks");
    load_case(case_name, loaded);
    if (!loaded)
      return;
    allow_ns(stim_count * smp_period * 6.0 + 6.0e6);

    // rst_n alone in mid-stream
    wait_init_done();
    tap_instruction(IR_BYPASS);
    stop_sample_clock();
    clk_wait(40);
    spi_write(REG_TIME_LO, 16'h0000);
    spi_write(REG_TIME_HI, 16'h0000);
    config_from_case();
    arm_checker();
    half_words = stim_count / 2;
    drive_word(stim_mem[0]);
    #(smp_period / 2.0);
    start_sample_clock();
    for (int i = 1; i < half_words; i++) begin
      @(negedge smp_clk);
      drive_word(stim_mem[i]);
    end
    #(smp_period / 4.0);
    check_armed = 1'b0;
    if (check_index == 0)
      fail("resets: no output word had passed before rst_n");
    rst_n = 1'b0;
    #(rst_min_ns);
    check_outputs_cleared("mid-stream reset");
    rst_n = 1'b1;
    drive_word(32'h0);
    access_after_reset("rst_n in mid-stream", 1'b1, 1'b0);
    note($sformatf("resets: rst_n of %0.1f ns after %0d words, %0d matched", rst_min_ns, half_words, check_matched));

    // The stream restarts from its first word after the fill
    play_case(case_name);

    // rst_n at several phases against both clocks, while a sos word passes
    // from the pins through the core. HIST_READY must then still wait for
    // the third sos word after the fill.
    for (int k = 0; k < 6; k++) begin
      @(negedge smp_clk);
      drive_word({14'h0, 1'b1, 1'b1, 16'h0});
      @(negedge smp_clk);
      drive_word(32'h0);
      #(smp_period / 2.0 + clk_period * real'(k) * 1.4);
      rst_n = 1'b0;
      #(rst_min_ns);
      rst_n = 1'b1;
      access_after_reset($sformatf("rst_n at phase %0d", k), 1'b1, 1'b0);
      spi_expect(REG_CTRL, 16'h0000, 16'hFFFF, "after rst_n");
      wait_init_done();
      drive_sos_words(2, 50);
      spi_expect(REG_STATUS, 16'h0000, 16'h0200, $sformatf("HIST_READY after two sos words, phase %0d", k));
      spi_expect(REG_SWEEP_LO, 16'd50, 16'hFFFF, $sformatf("after sos words 50 words apart, phase %0d", k));
      drive_sos_words(1, 50);
      spi_expect(REG_STATUS, 16'h0200, 16'h0200, $sformatf("HIST_READY after three sos words, phase %0d", k));
    end

    // rst_n in the middle of an SPI write frame leaves a short frame, which
    // has no effect
    wait_init_done();
    for (int bits = 2; bits < 24; bits += 5) begin
      fork
        spi_write(REG_THRESH, 16'h2222);
        begin
          #(spi_period * (real'(bits) + 0.3));
          pulse_rst_n(rst_min_ns);
        end
      join
      spi_expect(REG_THRESH, 16'h0400, 16'hFFFF, $sformatf("after rst_n at bit %0d of a write", bits));
    end

    // Frames while rst_n is held are ignored
    rst_n = 1'b0;
    spi_write(REG_THRESH, 16'h3333);
    rst_n = 1'b1;
    wait_init_done();
    spi_expect(REG_THRESH, 16'h0400, 16'hFFFF, "after a write during rst_n");

    // A fall of spi_cs_n during rst_n counts as a fall in the first clk cycle
    // out of reset, so a frame may start right there with spi_sclk
    rst_n = 1'b0;
    #(rst_min_ns / 2.0);
    spi_cs_n = 1'b0;
    #(rst_min_ns / 2.0);
    rst_n = 1'b1;
    after_rst_n_release();
    spi_read(REG_ID, value);
    checks++;
    if (value !== CHIP_ID)
      fail($sformatf("read with spi_cs_n low from within rst_n: expected 0x%04h, seen 0x%04h on spi_miso",
                     CHIP_ID, value));

    // trst_n alone during SPI traffic: the frame completes
    wait_init_done();
    for (int bits = 1; bits < 24; bits += 6) begin
      tap_instruction(IR_BYPASS);
      fork
        spi_write(REG_THRESH, 16'(16'h4440 + bits));
        begin
          #(spi_period * (real'(bits) + 0.6));
          pulse_trst_n(TRST_MIN_NS);
          tap_expect_idcode($sformatf("in the first tck cycle after trst_n at SPI bit %0d", bits));
        end
      join
      spi_expect(REG_THRESH, 16'(16'h4440 + bits), 16'hFFFF, $sformatf("after trst_n at SPI bit %0d", bits));
    end
    tap_instruction(IR_BYPASS);
    pulse_trst_n(TRST_MIN_NS);
    access_after_reset("trst_n", 1'b0, 1'b1);

    // tms and tdi are ignored while trst_n is held
    trst_n = 1'b0;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    trst_n = 1'b1;
    tap_idle = 1'b0;
    tap_expect_idcode("after tms activity during trst_n");

    // trst_n alone during an MBIST run ends MBIST mode
    mbist_start();
    #(40.0e3);
    spi_expect(REG_STATUS, 16'h0000, 16'h0100, "INIT_DONE during MBIST");
    pulse_trst_n(TRST_MIN_NS);
    access_after_reset("trst_n during MBIST", 1'b0, 1'b1);
    wait_init_done();
    mbist_access(1'b0, 1'b0, result);
    if (result[1:0] != 2'b00)
      fail($sformatf("MBIST register after trst_n: MODE and START read %02b", result[1:0]));
    after_mbist = 1'b1;
    play_case(case_name);

    // rst_n alone during an MBIST run clears the engine and starts nothing
    mbist_start();
    tap_instruction(IR_BYPASS);
    #(40.0e3);
    pulse_rst_n(rst_min_ns);
    access_after_reset("rst_n during MBIST", 1'b1, 1'b0);
    #(200.0e3);
    mbist_access(1'b1, 1'b1, result);
    if (result[MB_DONE])
      fail($sformatf("MBIST: a run ended after rst_n although START did not rise (0x%04h)", result));
    mbist_start();
    mbist_wait_done(result, done);
    if (done && (!result[MB_PASS] || result[13:4] != 0))
      fail($sformatf("MBIST after rst_n: expected PASS 1 and FAIL 0, seen 0x%04h on tdo", result));
    mbist_end();

    // Both resets together at their minimum lengths, ending at one falling
    // edge of tck
    @(negedge tck);
    #(tck_period * $ceil(rst_min_ns / tck_period) - rst_min_ns);
    rst_n = 1'b0;
    #(rst_min_ns - TRST_MIN_NS);
    trst_n = 1'b0;
    #(TRST_MIN_NS);
    rst_n    = 1'b1;
    trst_n   = 1'b1;
    tap_idle = 1'b0;
    access_after_reset("rst_n and trst_n together", 1'b1, 1'b1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    real period;
    real allowance;

    if ($value$plusargs("period_ns=%f", period))
      clk_period = period;
    if ($value$plusargs("pad_ns=%f", allowance))
      pad_ns = allowance;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (test_name == "throughput")
      smp_period = 17.02;
    spi_period = clk_period * 16.0;
    rst_min_ns = 4.0 * (clk_period > smp_period ? clk_period : smp_period);

    test_mode = 1'b0;
    scan_en   = 1'b0;
    spi_cs_n  = 1'b1;
    spi_sclk  = 1'b0;
    spi_mosi  = 1'b0;
    tms       = 1'b1;
    tdi       = 1'b0;
    drive_word(32'h0);
    power_on_reset();

    foreach (test_names[i])
      if (test_names[i] == test_name)
        test_number = i + 1;
    bench_ready    = 1'b1;
    vout_clk_watch = 1'b1;
    if (test_number == 0) begin
      fail({"unknown test '", test_name, "'"});
      finish_run();
    end
  end

  // One process per test keeps each compiled function small
  initial begin
    wait (test_number == 1);
    test_workload();
    finish_run();
  end

  initial begin
    wait (test_number == 2);
    test_throughput();
    finish_run();
  end

  initial begin
    wait (test_number == 3);
    test_tracks();
    finish_run();
  end

  initial begin
    wait (test_number == 4);
    test_review();
    finish_run();
  end

  initial begin
    wait (test_number == 5);
    test_spi();
    finish_run();
  end

  initial begin
    wait (test_number == 6);
    test_jtag();
    finish_run();
  end

  initial begin
    wait (test_number == 7);
    test_mbist();
    finish_run();
  end

  initial begin
    wait (test_number == 8);
    test_mbist_fault();
    finish_run();
  end

  initial begin
    wait (test_number == 9);
    test_resets();
    test_mbist_reset();
    finish_run();
  end

endmodule
