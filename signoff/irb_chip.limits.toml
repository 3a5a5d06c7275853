# ---------------------------------------------------------------------------
# irb_chip.limits.toml  Specification limits of the Lawton-IRB chip
# ---------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Ceiling at twice the planned 31,000 instances
cells = 62000

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------
[limits]
# 2% per rail at 1.25 times the workload power. Static drop scales with
# current, so the drop at the workload's own power is held to 2.0 / 1.25.
ir_drop_pct = 1.6

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------
[timing]
# Crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 8.51

# Core clock, 117.5 MHz functional, 25 MHz in scan
[[timing.clock]]
name           = ["clk"]
modes          = ["func", "mbist", "jtag"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = ["clk"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# Sample clock and its forwarded copy, up to 50 MHz, 25 MHz in scan
[[timing.clock]]
name           = ["smp_clk", "vout_clk"]
modes          = ["func", "mbist", "jtag"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["smp_clk", "vout_clk"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# JTAG clock, 20 MHz, driven at 25 MHz with the other scan clocks
[[timing.clock]]
name           = ["tck"]
modes          = ["func", "mbist", "jtag"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["tck"]
modes          = ["shift", "capture"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# Video in against smp_clk at its pad
[[timing.port]]
name     = ["vin_*"]
modes    = ["func", "mbist", "jtag"]
input_ns = [0.0, 9.0]
against  = "pin"

# Video-in pads carry scan-in in test mode; a quarter of the 40 ns scan period
[[timing.port]]
name     = ["vin_*"]
modes    = ["shift", "capture"]
input_ns = [0.0, 10.0]
against  = "pin"

# Video out against the forwarded vout_clk, into the display processor's 10 pF
[[timing.port]]
name      = ["vout_*"]
modes     = ["func", "mbist", "jtag"]
output_ns = [0.0, 8.0]
load_ff   = 10000
against   = "pin"

# Video-out pads carry scan-out in test mode
[[timing.port]]
name      = ["vout_*"]
modes     = ["shift", "capture"]
output_ns = [0.0, 10.0]
load_ff   = 10000
against   = "pin"

# Every other port: a quarter of its clock period outside, 10 pF on outputs
[[timing.port]]
name       = ["*"]
input_pct  = [0, 25]
output_pct = [0, 25]
driver     = "sg13g2_buf_4"
load_ff    = 10000

# ---------------------------------------------------------------------------
# Layout and decks
# ---------------------------------------------------------------------------
[routing]
top_layer        = "TopMetal2"
top_supply_layer = "TopMetal2"

# Filled chip with seal ring
[decks]
density = true

# ---------------------------------------------------------------------------
# Goals
# ---------------------------------------------------------------------------
# One sample per two core cycles (58.75 MS/s), from the bench line
# "FIGURE cycles_per_sample N"
[[goal]]
figure = "bench_cycles_per_sample"
max    = 2.0

# Outline fixed at RTL freeze: a die of 2,412 x 2,412 um, which never grows
[[goal]]
figure = "die_area_um2"
max    = 5817744.0
