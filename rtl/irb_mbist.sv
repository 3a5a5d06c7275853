// ===========================================================================
// irb_mbist.sv  March C- engine for all ten macros
// ===========================================================================

module irb_mbist (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       mbist_mode,
    input  logic       mbist_start,
    output logic       bist_mode,
    output logic       bist_men,
    output logic       bist_wen,
    output logic       bist_ren,
    output logic [8:0] bist_addr,
    output logic       bist_wdata,
    output logic       bist_cmp,
    output logic       bist_exp,
    output logic       bist_port_b,
    input  logic [9:0] bist_ready,
    input  logic [9:0] bist_err,
    output logic       done,
    output logic       pass,
    output logic [9:0] fail
);

    // -----------------------------------------------------------------------
    // March C- elements
    // -----------------------------------------------------------------------
    //   0  up   (w0)        3  down (r0, w1)
    //   1  up   (r0, w1)    4  down (r1, w0)
    //   2  up   (r1, w0)    5  up   (r0)
    localparam logic [2:0] LAST_ELEMENT = 3'd5;
    localparam logic [8:0] LAST_ADDRESS = 9'd511;
    localparam logic [2:0] DRAIN_CYCLES = 3'd6;

    logic       start_last;
    logic       start_rise;
    logic       run_start;
    logic       armed;
    logic       running;
    logic       draining;
    logic [2:0] drain_count;
    logic       issue_slot;
    logic [2:0] element;
    logic       second_operation;
    logic [8:0] address;
    logic       second_pass;
    logic       descending;
    logic       write_operation;
    logic       read_value;
    logic       write_value;
    logic       address_done;
    logic       element_end;
    logic [9:0] fail_next;

    // -----------------------------------------------------------------------
    // Mode and start
    // -----------------------------------------------------------------------
    // The edge register resets high, so a reset of the clk domain while the
    // start level is high cannot be taken for a rising edge.
    assign start_rise = mbist_start && !start_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_mode  <= 1'b0;
            start_last <= 1'b1;
            armed      <= 1'b0;
        end else begin
            bist_mode  <= mbist_mode;
            start_last <= mbist_start;
            if (!mbist_mode || running) begin
                armed <= 1'b0;
            end else if (start_rise) begin
                armed <= 1'b1;
            end
        end
    end

    // -----------------------------------------------------------------------
    // Sequencer
    // -----------------------------------------------------------------------
    // One operation is issued every second cycle, with the address and data
    // held through the idle cycle between.
    assign run_start       = bist_mode && armed && !running && (&bist_ready);
    assign descending      = element == 3'd3 || element == 3'd4;
    assign write_operation = element == 3'd0 || second_operation;
    assign read_value      = element == 3'd2 || element == 3'd4;
    assign write_value     = element == 3'd1 || element == 3'd3;
    assign address_done    = element == 3'd0 || element == LAST_ELEMENT || second_operation;
    assign element_end     = address_done && (descending ? address == '0 : address == LAST_ADDRESS);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running          <= 1'b0;
            draining         <= 1'b0;
            drain_count      <= '0;
            issue_slot       <= 1'b0;
            element          <= '0;
            second_operation <= 1'b0;
            address          <= '0;
            second_pass      <= 1'b0;
        end else if (!bist_mode) begin
            running    <= 1'b0;
            draining   <= 1'b0;
            issue_slot <= 1'b0;
        end else if (run_start) begin
            running          <= 1'b1;
            draining         <= 1'b0;
            issue_slot       <= 1'b1;
            element          <= '0;
            second_operation <= 1'b0;
            address          <= '0;
            second_pass      <= 1'b0;
        end else if (running && draining) begin
            drain_count <= drain_count + 1'b1;
            if (drain_count == DRAIN_CYCLES) begin
                running  <= 1'b0;
                draining <= 1'b0;
            end
        end else if (running) begin
            issue_slot <= !issue_slot;
            if (issue_slot) begin
                if (!address_done) begin
                    second_operation <= 1'b1;
                end else if (!element_end) begin
                    second_operation <= 1'b0;
                    address          <= descending ? address - 1'b1 : address + 1'b1;
                end else if (element != LAST_ELEMENT) begin
                    second_operation <= 1'b0;
                    element          <= element + 1'b1;
                    address          <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : '0;
                end else if (!second_pass) begin
                    second_operation <= 1'b0;
                    element          <= '0;
                    address          <= '0;
                    second_pass      <= 1'b1;
                end else begin
                    draining    <= 1'b1;
                    drain_count <= '0;
                end
            end
        end
    end

    // -----------------------------------------------------------------------
    // BIST bus
    // -----------------------------------------------------------------------
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_men    <= 1'b0;
            bist_wen    <= 1'b0;
            bist_ren    <= 1'b0;
            bist_cmp    <= 1'b0;
            bist_addr   <= '0;
            bist_wdata  <= 1'b0;
            bist_exp    <= 1'b0;
            bist_port_b <= 1'b0;
        end else if (bist_mode && running && !draining && issue_slot) begin
            bist_men    <= 1'b1;
            bist_wen    <= write_operation;
            bist_ren    <= !write_operation;
            bist_cmp    <= !write_operation;
            bist_addr   <= address;
            bist_wdata  <= write_value;
            bist_exp    <= read_value;
            bist_port_b <= second_pass;
        end else begin
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
            bist_cmp <= 1'b0;
        end
    end

    // -----------------------------------------------------------------------
    // Result
    // -----------------------------------------------------------------------
    assign fail_next = fail | bist_err;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
        end else if (run_start) begin
            done <= 1'b0;
            pass <= 1'b0;
            fail <= '0;
        end else if (running) begin
            fail <= fail_next;
            if (draining && drain_count == DRAIN_CYCLES) begin
                done <= 1'b1;
                pass <= fail_next == '0;
            end
        end
    end

endmodule
