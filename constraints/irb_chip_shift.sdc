# ---------------------------------------------------------------------------
# irb_chip_shift.sdc  Scan shift at 25 MHz
# ---------------------------------------------------------------------------

set ::irb_mode shift
source constraints/irb_chip_clocks.sdc

# Mode
# Shift holds test mode and scan enable high.
set_case_analysis 1 [get_ports test_mode]
# Scan enable selects the chains in every flip-flop and opens every gate.
set_case_analysis 1 [get_ports scan_en]

source constraints/irb_chip_ports.sdc
source constraints/irb_chip_async.sdc
