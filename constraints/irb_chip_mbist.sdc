# ---------------------------------------------------------------------------
# irb_chip_mbist.sdc  March C- at speed through the BIST ports
# ---------------------------------------------------------------------------

set ::irb_mode mbist
source constraints/irb_chip_clocks.sdc

# Mode
# MBIST runs with both test pins low.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside the scan modes.
set_case_analysis 0 [get_ports scan_en]
# The synchronized MBIST mode bit is set for the whole run.
set_case_analysis 1 [get_pins u_core.u_testctl.u_mbist_mode_buf/X]

source constraints/irb_chip_ports.sdc
source constraints/irb_chip_async.sdc
source constraints/irb_chip_crossings.sdc

source constraints/irb_chip_scan_inputs.sdc
