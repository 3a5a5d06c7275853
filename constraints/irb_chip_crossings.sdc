# ---------------------------------------------------------------------------
# irb_chip_crossings.sdc  Crossings between the functional clocks
# ---------------------------------------------------------------------------

set crossing_bound 8.51

# ---------------------------------------------------------------------------
# smp_clk and clk: video FIFOs
# ---------------------------------------------------------------------------
# The FIFO pointers cross as Gray codes through two-flop synchronizers and
# the words are qualified by them, so only the skew between bits is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk]
# Unrelated clocks have no hold relation at the synchronizers.
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]

# Output FIFO pointer and words into the sample clock, as above
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk]
# Unrelated clocks have no hold relation at the synchronizers.
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]

# ---------------------------------------------------------------------------
# tck and clk: MBIST control and status
# ---------------------------------------------------------------------------
# The MBIST mode bit and start level pass two-flop synchronizers into clk.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# Unrelated clocks have no hold relation at the synchronizers.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# The status is read in tck only after a synchronized done flag, so the data
# is stable when it is captured and only its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Unrelated clocks have no hold relation for data held stable.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
