// ===========================================================================
// sram_model.v  Behavioural array of the kit's BIST SRAM macros
// ===========================================================================

`timescale 1ns/1ps

module sram_model #(
  parameter WIDTH     = 32,
  parameter ADDR_BITS = 9,
  parameter PORTS     = 1
) (
  input  wire [PORTS-1:0]           clk,
  input  wire [PORTS-1:0]           men,
  input  wire [PORTS-1:0]           wen,
  input  wire [PORTS-1:0]           ren,
  input  wire [PORTS*ADDR_BITS-1:0] addr,
  input  wire [PORTS*WIDTH-1:0]     din,
  input  wire [PORTS*WIDTH-1:0]     bm,
  input  wire [PORTS-1:0]           dly,
  input  wire [PORTS-1:0]           bist_clk,
  input  wire [PORTS-1:0]           bist_en,
  input  wire [PORTS-1:0]           bist_men,
  input  wire [PORTS-1:0]           bist_wen,
  input  wire [PORTS-1:0]           bist_ren,
  input  wire [PORTS*ADDR_BITS-1:0] bist_addr,
  input  wire [PORTS*WIDTH-1:0]     bist_din,
  input  wire [PORTS*WIDTH-1:0]     bist_bm,
  output wire [PORTS*WIDTH-1:0]     dout
);

  localparam DEPTH = 1 << ADDR_BITS;

  reg [WIDTH-1:0] memory [0:DEPTH-1];

  // ------------------------------------------------------------------------
  // Stuck-at fault
  // ------------------------------------------------------------------------
  // +mem_fault names the wrapper instance below irb_core (u_hist.u_mem3) and
  // is matched against this array's own path, so exactly one macro is hit.
  // A list joined by colons names several, and "all" names every macro.
  // +mem_fault_port limits the fault to the reads of one port (0 for A, 1 for
  // B), which makes it a fault of that port's read path.
  reg                 fault_on;
  reg [ADDR_BITS-1:0] fault_addr;
  integer             fault_bit;
  reg                 fault_value;
  integer             fault_port;
  string              fault_name;
  integer             plusarg_value;
  reg [95:0]          noise;

  function automatic bit path_holds(input string path, input string key);
    string wanted;
    wanted = {".", key, "."};
    path_holds = 1'b0;
    for (int i = 0; i + wanted.len() <= path.len(); i++)
      if (path.substr(i, i + wanted.len() - 1) == wanted)
        path_holds = 1'b1;
  endfunction

  function automatic bit named(input string path, input string list);
    int first;
    named = (list == "all");
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ":") begin
        if (i > first && path_holds(path, list.substr(first, i - 1)))
          named = 1'b1;
        first = i + 1;
      end
  endfunction

  function automatic [WIDTH-1:0] stuck(input integer read_port, input [ADDR_BITS-1:0] location,
                                       input [WIDTH-1:0] data);
    stuck = data;
    if (fault_on && location == fault_addr && (fault_port < 0 || fault_port == read_port))
      stuck[fault_bit] = fault_value;
  endfunction

  initial begin
    fault_on    = 1'b0;
    fault_addr  = 37;
    fault_bit   = 11;
    fault_value = 1'b1;
    fault_port  = -1;
    if ($value$plusargs("mem_fault_addr=%d", plusarg_value)) fault_addr = plusarg_value;
    if ($value$plusargs("mem_fault_bit=%d", plusarg_value)) fault_bit = plusarg_value % WIDTH;
    if ($value$plusargs("mem_fault_value=%d", plusarg_value)) fault_value = plusarg_value[0];
    if ($value$plusargs("mem_fault_port=%d", plusarg_value)) fault_port = plusarg_value;
    if ($value$plusargs("mem_fault=%s", fault_name))
      if (named($sformatf("%m"), fault_name)) begin
        fault_on = 1'b1;
        $display("sram fault: %m address %0d bit %0d stuck at %0d, port %0d", fault_addr, fault_bit,
                 fault_value, fault_port);
      end

    // Power-up contents are arbitrary
    for (int i = 0; i < DEPTH; i++) begin
      noise     = {$urandom, $urandom, $urandom};
      memory[i] = noise[WIDTH-1:0];
    end
  end

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  wire [PORTS-1:0] port_clk;
  wire [PORTS-1:0] port_men;
  wire [PORTS-1:0] port_wen;
  wire [PORTS-1:0] port_ren;
  wire [PORTS-1:0] port_access;

  genvar p;
  generate
    for (p = 0; p < PORTS; p = p + 1) begin : port
      wire [ADDR_BITS-1:0] sel_addr;
      wire [WIDTH-1:0]     sel_din;
      wire [WIDTH-1:0]     sel_bm;
      reg  [WIDTH-1:0]     read_data;

      // BIST port selection
      assign port_clk[p]    = bist_en[p] ? bist_clk[p] : clk[p];
      assign port_men[p]    = bist_en[p] ? bist_men[p] : men[p];
      assign port_wen[p]    = bist_en[p] ? bist_wen[p] : wen[p];
      assign port_ren[p]    = bist_en[p] ? bist_ren[p] : ren[p];
      assign sel_addr       = bist_en[p] ? bist_addr[p*ADDR_BITS +: ADDR_BITS] : addr[p*ADDR_BITS +: ADDR_BITS];
      assign sel_din        = bist_en[p] ? bist_din[p*WIDTH +: WIDTH] : din[p*WIDTH +: WIDTH];
      assign sel_bm         = bist_en[p] ? bist_bm[p*WIDTH +: WIDTH] : bm[p*WIDTH +: WIDTH];
      assign port_access[p] = port_men[p] & (port_wen[p] | port_ren[p]);
      assign dout[p*WIDTH +: WIDTH] = read_data;

      initial read_data = $urandom;

      // Read, write and write-through
      always @(posedge port_clk[p]) begin
        if (port_men[p] && port_wen[p]) begin
          memory[sel_addr] <= (memory[sel_addr] & ~sel_bm) | (sel_din & sel_bm);
          if (port_ren[p])
            read_data <= stuck(p, sel_addr, (memory[sel_addr] & ~sel_bm) | (sel_din & sel_bm));
        end else if (port_men[p] && port_ren[p]) begin
          read_data <= stuck(p, sel_addr, memory[sel_addr]);
        end
        if (port_access[p] && dly[p] !== 1'b1)
          $error("sram %m: access with DLY not tied to 1");
      end

      // BIST clock rule
      // Section 7.2 of the specification ties *_BIST_CLK to the same net as
      // *_CLK, so the two rise together. Each falling edge of CLK compares
      // the times of the last rising edges, which a skew of a net's branches
      // moves by far less than 1 ns.
      realtime clk_rise;
      realtime bist_clk_rise;
      reg      clk_rose;
      reg      bist_clk_rose;

      initial begin
        clk_rose      = 1'b0;
        bist_clk_rose = 1'b0;
      end

      always @(posedge clk[p]) begin
        clk_rise = $realtime;
        clk_rose = 1'b1;
      end

      always @(posedge bist_clk[p]) begin
        bist_clk_rise = $realtime;
        bist_clk_rose = 1'b1;
      end

      always @(negedge clk[p])
        if (clk_rose && bist_clk_rose &&
            (clk_rise - bist_clk_rise > 1.0 || bist_clk_rise - clk_rise > 1.0))
          $error("sram %m: BIST_CLK rose %0.3f ns from CLK, the two are not one net",
                 bist_clk_rise - clk_rise);

      // BIST_EN switching rule
      // The datasheet forbids any access one cycle either side of a BIST_EN
      // change and asks for MEN and BIST_MEN low then. A change that does not
      // come with a clock edge is an asynchronous reset and is not judged.
      reg  enable_before;
      reg  quiet_before;
      reg  edge_seen;
      reg  change_async;
      time last_edge;
      wire quiet_now = !men[p] && !bist_men[p];

      initial begin
        edge_seen    = 1'b0;
        change_async = 1'b0;
        last_edge    = 0;
      end

      always @(bist_en[p])
        if ($time != last_edge)
          change_async = 1'b1;

      always @(posedge clk[p]) begin
        last_edge = $time;
        if (edge_seen && bist_en[p] != enable_before && !change_async && !(quiet_before && quiet_now))
          $error("sram %m: BIST_EN changed to %0d with MEN or BIST_MEN high in the cycle before or after",
                 bist_en[p]);
        enable_before = bist_en[p];
        quiet_before  = quiet_now;
        edge_seen     = 1'b1;
        change_async  = 1'b0;
      end
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Port collision
  // ------------------------------------------------------------------------
  // The two-port macro has no conflict handling, so a write on one port and
  // any access on the other at the same word leaves both undefined.
  generate
    if (PORTS == 2) begin : collision
      always @(posedge port_clk[0])
        if (port_access[0] && port_access[1] && (port_wen[0] || port_wen[1]) &&
            port[0].sel_addr == port[1].sel_addr)
          $error("sram %m: ports A and B access word %0d in one cycle with a write",
                 port[0].sel_addr);
    end
  endgenerate

endmodule
