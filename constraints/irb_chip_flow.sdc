# ---------------------------------------------------------------------------
# irb_chip_flow.sdc  Placement and repair constraints for every mode
# ---------------------------------------------------------------------------

# The functional periods with test_mode, scan_en and the MBIST mode bit left
# free, so that one set of repairs serves func, mbist and jtag, and shift
# paths get their hold repair.
set ::irb_mode func
source constraints/irb_chip_clocks.sdc
source constraints/irb_chip_ports.sdc
source constraints/irb_chip_async.sdc
source constraints/irb_chip_crossings.sdc

# ---------------------------------------------------------------------------
# clk: test pins
# ---------------------------------------------------------------------------
# test_mode and scan_en are constants in every sign-off mode and stay free
# here only so that the paths of both settings are repaired. A tester changes
# them between clock pulses, so only their paths into registers are bounded.
set test_pins [get_ports {test_mode scan_en}]
set_max_delay 8.51 -ignore_clock_latency -from $test_pins -to [all_registers]
# The pins only switch the output muxes between modes, and each mode times
# its outputs from the registers with the pins held.
set_false_path -setup -from $test_pins -to [all_outputs]
# A pin that is static while clocks run has no hold relation to them.
set_false_path -hold -from $test_pins

# ---------------------------------------------------------------------------
# tck and vout_clk: output quieting in test mode
# ---------------------------------------------------------------------------
# TAP registers reach the video outputs only through the test-mode muxes.
# The scan modes time those paths with all clocks in phase, while here the
# free test_mode would pair a 50 ns and a 20 ns clock that never meet.
set_false_path -setup -from [get_clocks tck] -to [get_clocks vout_clk]
