// ===========================================================================
// gray_check.sv  One-bit steps of the crossing Gray counts
// ===========================================================================

// ---------------------------------------------------------------------------
// FIFO pointers
// ---------------------------------------------------------------------------
module gray_check #(
  parameter int WIDTH      = 18,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_en
);
  localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

  logic                     wr_full;
  logic                     rd_empty;
  logic [WIDTH-1:0]         rd_data;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] rd_gray;

  irb_afifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) u_fifo (.*);

  assign wr_gray = u_fifo.wr_gray;
  assign rd_gray = u_fifo.rd_gray;

  // write side
  logic                     wr_started = 1'b0;
  logic [POINTER_WIDTH-1:0] wr_gray_last;

  always_ff @(posedge wr_clk) begin
    wr_started   <= 1'b1;
    wr_gray_last <= wr_gray;
  end

  always @* if (!wr_started) assume (!wr_rst_n);
  always @* if (wr_started && wr_rst_n) assert ($countones(wr_gray ^ wr_gray_last) <= 1);

  // read side
  logic                     rd_started = 1'b0;
  logic [POINTER_WIDTH-1:0] rd_gray_last;

  always_ff @(posedge rd_clk) begin
    rd_started   <= 1'b1;
    rd_gray_last <= rd_gray;
  end

  always @* if (!rd_started) assume (!rd_rst_n);
  always @* if (rd_started && rd_rst_n) assert ($countones(rd_gray ^ rd_gray_last) <= 1);
endmodule

// ---------------------------------------------------------------------------
// Output level count
// ---------------------------------------------------------------------------
module level_check (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        wr_en,
  input  logic [17:0] wr_word,
  input  logic        smp_clk,
  input  logic        smp_rst_n
);
  logic [15:0] vout_data;
  logic        vout_sos;
  logic        vout_valid;
  logic        unf_flag;
  logic [4:0]  write_gray;

  irb_vout u_vout (.*);

  assign write_gray = u_vout.write_gray;

  logic       started = 1'b0;
  logic [4:0] write_gray_last;

  always_ff @(posedge clk) begin
    started         <= 1'b1;
    write_gray_last <= write_gray;
  end

  always @* if (!started) assume (!clk_rst_n && !smp_rst_n);
  always @* if (started && clk_rst_n) assert ($countones(write_gray ^ write_gray_last) <= 1);
endmodule
