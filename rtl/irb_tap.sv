// ===========================================================================
// irb_tap.sv  IEEE 1149.1 TAP with IDCODE, SCAN_CTRL and MBIST
// ===========================================================================

module irb_tap (
    input  logic       tck,
    input  logic       trst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    input  logic       test_mode,
    output logic       mbist_mode,
    output logic       mbist_start,
    output logic       scan_quiet,
    input  logic       mbist_done,
    input  logic       mbist_pass,
    input  logic [9:0] mbist_fail
);

    // -----------------------------------------------------------------------
    // Instructions, identification and states
    // -----------------------------------------------------------------------
    localparam logic [3:0]  IR_IDCODE    = 4'b0001;
    localparam logic [3:0]  IR_SCAN_CTRL = 4'b0010;
    localparam logic [3:0]  IR_MBIST     = 4'b0011;
    localparam logic [31:0] IDCODE_VALUE = 32'h1495_2001;

    localparam logic [3:0] TEST_LOGIC_RESET = 4'h0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'h1;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'h2;
    localparam logic [3:0] CAPTURE_DR       = 4'h3;
    localparam logic [3:0] SHIFT_DR         = 4'h4;
    localparam logic [3:0] EXIT1_DR         = 4'h5;
    localparam logic [3:0] PAUSE_DR         = 4'h6;
    localparam logic [3:0] EXIT2_DR         = 4'h7;
    localparam logic [3:0] UPDATE_DR        = 4'h8;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'h9;
    localparam logic [3:0] CAPTURE_IR       = 4'hA;
    localparam logic [3:0] SHIFT_IR         = 4'hB;
    localparam logic [3:0] EXIT1_IR         = 4'hC;
    localparam logic [3:0] PAUSE_IR         = 4'hD;
    localparam logic [3:0] EXIT2_IR         = 4'hE;
    localparam logic [3:0] UPDATE_IR        = 4'hF;

    logic [3:0]  state;
    logic [3:0]  state_next;
    logic [3:0]  instruction;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic        quiet_q;
    logic        mode_q;
    logic        start_q;
    logic        done_sync;
    logic        done_seen;
    logic        result_pass;
    logic [9:0]  result_fail;
    logic [13:0] mbist_status;
    logic        tdo_q;

    // -----------------------------------------------------------------------
    // State machine
    // -----------------------------------------------------------------------
    always_comb begin
        unique case (state)
            TEST_LOGIC_RESET : state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE    : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_DR_SCAN   : state_next = tms ? SELECT_IR_SCAN   : CAPTURE_DR;
            CAPTURE_DR       : state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR         : state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR         : state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR         : state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR         : state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            SELECT_IR_SCAN   : state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR       : state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR         : state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR         : state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR         : state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR         : state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR        : state_next = tms ? SELECT_DR_SCAN   : RUN_TEST_IDLE;
            default          : state_next = TEST_LOGIC_RESET;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= state_next;
        end
    end

    // -----------------------------------------------------------------------
    // Instruction register
    // -----------------------------------------------------------------------
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            instruction <= IR_IDCODE;
            ir_shift    <= IR_IDCODE;
        end else begin
            unique case (state)
                TEST_LOGIC_RESET : instruction <= IR_IDCODE;
                CAPTURE_IR       : ir_shift    <= IR_IDCODE;
                SHIFT_IR         : ir_shift    <= {tdi, ir_shift[3:1]};
                UPDATE_IR        : instruction <= ir_shift;
                default          : ;
            endcase
        end
    end

    // -----------------------------------------------------------------------
    // MBIST result, qualified by the synchronized done flag
    // -----------------------------------------------------------------------
    // Pass and fail are taken once, on the first tck edge that sees done.
    // The engine clears them together with done when a run starts, and the
    // held copy keeps a capture in that window from reading a torn result.
    irb_sync2 u_done_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (mbist_done),
        .q     (done_sync)
    );

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            done_seen   <= 1'b0;
            result_pass <= 1'b0;
            result_fail <= '0;
        end else begin
            done_seen <= done_sync;
            if (done_sync && !done_seen) begin
                result_pass <= mbist_pass;
                result_fail <= mbist_fail;
            end
        end
    end

    assign mbist_status = done_sync ? {result_fail, result_pass, 1'b1, start_q, mode_q}
                                    : {10'b0, 1'b0, 1'b0, start_q, mode_q};

    // -----------------------------------------------------------------------
    // Data registers
    // -----------------------------------------------------------------------
    // One shift register serves every data register. Its length follows the
    // instruction, and TDO always takes bit 0.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift <= '0;
        end else if (state == CAPTURE_DR) begin
            unique case (instruction)
                IR_IDCODE    : dr_shift <= IDCODE_VALUE;
                IR_SCAN_CTRL : dr_shift <= {31'b0, quiet_q};
                IR_MBIST     : dr_shift <= {18'b0, mbist_status};
                default      : dr_shift <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            unique case (instruction)
                IR_IDCODE    : dr_shift <= {tdi, dr_shift[31:1]};
                IR_MBIST     : dr_shift <= {18'b0, tdi, dr_shift[13:1]};
                default      : dr_shift <= {31'b0, tdi};
            endcase
        end
    end

    // SCAN_CTRL stays off the scan chains and holds QUIET through scan
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            quiet_q <= 1'b0;
        end else if (state == UPDATE_DR && instruction == IR_SCAN_CTRL && !test_mode) begin
            quiet_q <= dr_shift[0];
        end
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mode_q  <= 1'b0;
            start_q <= 1'b0;
        end else if (state == UPDATE_DR && instruction == IR_MBIST) begin
            mode_q  <= dr_shift[0];
            start_q <= dr_shift[1];
        end
    end

    assign mbist_mode  = mode_q;
    assign mbist_start = start_q;
    assign scan_quiet  = quiet_q;

    // -----------------------------------------------------------------------
    // TDO, falling edge
    // -----------------------------------------------------------------------
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo_q <= 1'b0;
        end else if (state == SHIFT_IR) begin
            tdo_q <= ir_shift[0];
        end else if (state == SHIFT_DR) begin
            tdo_q <= dr_shift[0];
        end else begin
            tdo_q <= 1'b0;
        end
    end

    assign tdo = tdo_q;

endmodule
