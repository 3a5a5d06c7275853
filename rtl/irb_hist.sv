// ============================================================================
// irb_hist.sv  Sweep history of three sweeps
// ============================================================================

module irb_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wrap_rst_n,
  input  logic        test_mode,

  // Cycle 1 command
  input  logic        sweep_start,
  input  logic        cell_access,
  input  logic        cell_write,
  input  logic [10:0] cell_index,
  input  logic [15:0] cell_sample,

  // Cycle 3 read data
  output logic [15:0] previous1,
  output logic [15:0] previous2,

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
  output logic [5:0]  bist_ready,
  output logic [5:0]  bist_err
);

  // --------------------------------------------------------------------------
  // Slot rotation
  // --------------------------------------------------------------------------

  logic [1:0] current_slot;
  logic [1:0] advanced_slot;
  logic [1:0] write_slot;
  logic [1:0] previous1_slot;
  logic [1:0] previous2_slot;

  assign advanced_slot = (current_slot == 2'd2) ? 2'd0 : current_slot + 2'd1;
  assign write_slot    = sweep_start ? advanced_slot : current_slot;

  // The slot written one sweep earlier is previous sweep 1
  assign previous1_slot = (write_slot == 2'd0) ? 2'd2 : write_slot - 2'd1;
  assign previous2_slot = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_slot <= 2'd0;
    end else begin
      current_slot <= write_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Memory commands
  // --------------------------------------------------------------------------

  logic [5:0]  memory_write;
  logic [5:0]  memory_read;
  logic [5:0]  memory_enable;
  logic [8:0]  memory_address;
  logic [31:0] memory_data;
  logic [31:0] memory_mask;

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      memory_write[m] = cell_access && cell_write && (write_slot == 2'(m / 2)) && (cell_index[10] == 1'(m % 2));
      memory_read[m]  = cell_access && (write_slot != 2'(m / 2)) && (cell_index[10] == 1'(m % 2));
    end
  end

  assign memory_enable  = memory_write | memory_read;
  assign memory_address = cell_index[9:1];
  assign memory_data    = {cell_sample, cell_sample};
  assign memory_mask    = cell_index[0] ? 32'hFFFF_0000 : 32'h0000_FFFF;

  // --------------------------------------------------------------------------
  // Read select pipeline
  // --------------------------------------------------------------------------

  logic [2:0] select1_stage1;
  logic [2:0] select2_stage1;
  logic       half_stage1;
  logic [2:0] select1_stage2;
  logic [2:0] select2_stage2;
  logic       half_stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select1_stage1 <= 3'd0;
      select2_stage1 <= 3'd0;
      half_stage1    <= 1'b0;
    end else if (cell_access) begin
      select1_stage1 <= {previous1_slot, cell_index[10]};
      select2_stage1 <= {previous2_slot, cell_index[10]};
      half_stage1    <= cell_index[0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select1_stage2 <= 3'd0;
      select2_stage2 <= 3'd0;
      half_stage2    <= 1'b0;
    end else begin
      select1_stage2 <= select1_stage1;
      select2_stage2 <= select2_stage1;
      half_stage2    <= half_stage1;
    end
  end

  // --------------------------------------------------------------------------
  // Read data select
  // --------------------------------------------------------------------------

  logic [31:0] memory_dout [6];
  logic [15:0] memory_half [6];

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      memory_half[m] = half_stage2 ? memory_dout[m][31:16] : memory_dout[m][15:0];
    end
  end

  always_comb begin
    previous1 = memory_half[0];
    previous2 = memory_half[0];
    for (int m = 1; m < 6; m++) begin
      if (select1_stage2 == 3'(m)) begin
        previous1 = memory_half[m];
      end
      if (select2_stage2 == 3'(m)) begin
        previous2 = memory_half[m];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memories
  // --------------------------------------------------------------------------

  irb_sram_512x32 u_mem0 (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (memory_enable[0]),
    .wen         (memory_write[0]),
    .ren         (memory_read[0]),
    .addr        (memory_address),
    .din         (memory_data),
    .bm          (memory_mask),
    .dout        (memory_dout[0]),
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

  irb_sram_512x32 u_mem1 (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (memory_enable[1]),
    .wen         (memory_write[1]),
    .ren         (memory_read[1]),
    .addr        (memory_address),
    .din         (memory_data),
    .bm          (memory_mask),
    .dout        (memory_dout[1]),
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

  irb_sram_512x32 u_mem2 (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (memory_enable[2]),
    .wen         (memory_write[2]),
    .ren         (memory_read[2]),
    .addr        (memory_address),
    .din         (memory_data),
    .bm          (memory_mask),
    .dout        (memory_dout[2]),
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

  irb_sram_512x32 u_mem3 (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (memory_enable[3]),
    .wen         (memory_write[3]),
    .ren         (memory_read[3]),
    .addr        (memory_address),
    .din         (memory_data),
    .bm          (memory_mask),
    .dout        (memory_dout[3]),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[3]),
    .bist_err    (bist_err[3])
  );

  irb_sram_512x32 u_mem4 (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (memory_enable[4]),
    .wen         (memory_write[4]),
    .ren         (memory_read[4]),
    .addr        (memory_address),
    .din         (memory_data),
    .bm          (memory_mask),
    .dout        (memory_dout[4]),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[4]),
    .bist_err    (bist_err[4])
  );

  irb_sram_512x32 u_mem5 (
    .clk         (clk),
    .rst_n       (wrap_rst_n),
    .test_mode   (test_mode),
    .men         (memory_enable[5]),
    .wen         (memory_write[5]),
    .ren         (memory_read[5]),
    .addr        (memory_address),
    .din         (memory_data),
    .bm          (memory_mask),
    .dout        (memory_dout[5]),
    .bist_mode   (bist_mode),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_cmp    (bist_cmp),
    .bist_exp    (bist_exp),
    .bist_port_b (bist_port_b),
    .bist_ready  (bist_ready[5]),
    .bist_err    (bist_err[5])
  );

endmodule
