# ---------------------------------------------------------------------------
# irb_chip_jtag.sdc  TAP access with MBIST control free
# ---------------------------------------------------------------------------

set ::irb_mode jtag
source constraints/irb_chip_clocks.sdc

# Mode
# TAP access holds both test pins low and leaves the MBIST bits free.
set_case_analysis 0 [get_ports test_mode]
# Scan enable is low outside the scan modes.
set_case_analysis 0 [get_ports scan_en]

source constraints/irb_chip_ports.sdc
source constraints/irb_chip_async.sdc
source constraints/irb_chip_crossings.sdc

source constraints/irb_chip_scan_inputs.sdc
