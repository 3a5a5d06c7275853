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

source constraints/irb_chip_scan_inputs.sdc
