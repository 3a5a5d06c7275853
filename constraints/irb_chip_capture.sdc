# ---------------------------------------------------------------------------
# irb_chip_capture.sdc  Scan capture at 25 MHz
# ---------------------------------------------------------------------------

set ::irb_mode capture
source constraints/irb_chip_clocks.sdc

# Mode
# Capture holds test mode high.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is low for the capture pulse.
set_case_analysis 0 [get_ports scan_en]

source constraints/irb_chip_ports.sdc
source constraints/irb_chip_async.sdc
source constraints/irb_chip_scan_inputs.sdc

# ---------------------------------------------------------------------------
# Capture protocol
# ---------------------------------------------------------------------------
# The tester pulses the clock of one domain only in each capture cycle. A
# path between two domains is launched by the last shift edge and captured
# by the one pulsed domain a full period later, so its setup is timed, but
# its two ends never pulse together and the hold checks between them are false.
set_false_path -hold -from [get_clocks clk] -to [all_registers -clock {smp_clk tck}]
# Hold between domains is false under the one-domain capture, as above.
set_false_path -hold -from [get_clocks smp_clk] -to [all_registers -clock {clk tck}]
# Hold between domains is false under the one-domain capture, as above.
set_false_path -hold -from [get_clocks tck] -to [all_registers -clock {clk smp_clk}]
