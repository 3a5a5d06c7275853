# ---------------------------------------------------------------------------
# repair_antennas.tcl  Antenna diodes after global routing
# ---------------------------------------------------------------------------

# Diodes with margin
# Detailed routes run longer than their guides, so the repair aims 30%
# below the ratio limits and detailed routing seldom needs another round.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(IRB_FLOW)/connect_supplies.tcl
