# ---------------------------------------------------------------------------
# irb_chip_func.sdc  Functional mode, TAP idle
# ---------------------------------------------------------------------------

set ::irb_mode func
source constraints/irb_chip_clocks.sdc

# Mode
# Functional operation holds both test pins low and the MBIST mode bit clear.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside the scan modes.
set_case_analysis 0 [get_ports scan_en]
# The synchronized MBIST mode bit is clear in functional operation.
set_case_analysis 0 [get_pins u_core.u_testctl.u_mbist_mode_buf/X]

source constraints/irb_chip_ports.sdc
source constraints/irb_chip_async.sdc
source constraints/irb_chip_crossings.sdc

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
