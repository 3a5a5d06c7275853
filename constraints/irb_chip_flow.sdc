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

# ---------------------------------------------------------------------------
# smp_clk into tck: scan input of the TAP chain
# ---------------------------------------------------------------------------
# One of vin_data[7:0], with the input delay that smp_clk gives it, feeds the
# falling-edge TDO register at the head of its chain. The register takes it
# only while scan_en is high, and shift times that with all clocks in phase,
# so here the inputs keep half the shift period as their bound.
set scan_inputs [get_ports {vin_data[0] vin_data[1] vin_data[2] vin_data[3]
                            vin_data[4] vin_data[5] vin_data[6] vin_data[7]}]
set_max_delay 20.0 -ignore_clock_latency -from $scan_inputs -to [get_clocks tck]
# Unrelated clocks have no hold relation at the chain head.
set_false_path -hold -from $scan_inputs -to [get_clocks tck]

# ---------------------------------------------------------------------------
# clk into vout_clk: chain ends
# ---------------------------------------------------------------------------
# A chain that ends in clk reaches vout_data[7:0] only through the test-mode
# mux. Shift and capture time it with all clocks in phase, while here the free
# test_mode pairs clk with vout_clk, which share no period, so the shift
# period bounds it instead.
set scan_outputs [get_ports {vout_data[0] vout_data[1] vout_data[2] vout_data[3]
                             vout_data[4] vout_data[5] vout_data[6] vout_data[7]}]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks clk] -to $scan_outputs
# Unrelated clocks have no hold relation at the scan outputs.
set_false_path -hold -from [get_clocks clk] -to $scan_outputs
