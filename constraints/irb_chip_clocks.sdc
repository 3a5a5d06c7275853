# ---------------------------------------------------------------------------
# irb_chip_clocks.sdc  Clocks, uncertainty and derates by mode
# ---------------------------------------------------------------------------

# Periods
# The tester drives all three clocks at 25 MHz in phase in shift and capture.
if { $::irb_mode in {shift capture} } {
  set ::irb_period(clk)     40.0
  set ::irb_period(smp_clk) 40.0
  set ::irb_period(tck)     40.0
} else {
  set ::irb_period(clk)      8.51
  set ::irb_period(smp_clk) 20.0
  set ::irb_period(tck)     50.0
}

# ---------------------------------------------------------------------------
# clk
# ---------------------------------------------------------------------------
create_clock -name clk -period $::irb_period(clk) [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------------------
# smp_clk and the forwarded vout_clk
# ---------------------------------------------------------------------------
create_clock -name smp_clk -period $::irb_period(smp_clk) [get_ports smp_clk]
create_generated_clock -name vout_clk -source [get_ports smp_clk] -divide_by 1 [get_ports vout_clk]
set_clock_uncertainty -setup 0.6  [get_clocks {smp_clk vout_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {smp_clk vout_clk}]

# ---------------------------------------------------------------------------
# tck
# ---------------------------------------------------------------------------
create_clock -name tck -period $::irb_period(tck) [get_ports tck]
set_clock_uncertainty -setup 0.6  [get_clocks tck]
set_clock_uncertainty -hold  0.05 [get_clocks tck]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
