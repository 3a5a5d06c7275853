# ---------------------------------------------------------------------------
# repair_global.tcl  Repair on the global routes, then a full route
# ---------------------------------------------------------------------------

# Slew and load
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup
estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold, as after the clock tree
# The video outputs stay out of this repair, since both corners are loaded and
# their delay chains were sized one corner at a time. Held to the setup
# margin, the repair spent most of 17 minutes on SRAM data pins that it could
# not delay, so here it may use setup slack down to zero.
estimate_parasitics -global_routing
set video_out [get_ports {vout_data[*] vout_sos vout_valid}]
set test_cells [get_cells u_core.u_testctl.u_scan_*_buf_*]
set_false_path -hold -to $video_out
unset_dont_touch $test_cells
set setup_margin $::env(SETUP_SLACK_MARGIN)
set ::env(SETUP_SLACK_MARGIN) 0
repair_timing_helper -hold
set ::env(SETUP_SLACK_MARGIN) $setup_margin
set_dont_touch $test_cells
unset_path_exceptions -hold -to $video_out

# Scan shift hold between domains
set ::irb_shift_stage grt
source $::env(IRB_FLOW)/shift_hold.tcl
detailed_placement
check_placement

# Full route of the repaired netlist
# Incremental routes of the changed nets detoured over the association
# array (a net of pins 136 x 151 um apart reached 1,888 um), so every net
# is routed again together, the critical ones first (GLOBAL_ROUTE_ARGS).
# An overflow stops the stage here.
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Antenna diodes with margin
# Detailed routes run longer than their guides, so the repair aims 30%
# below the ratio limits and detailed routing seldom needs another round.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(IRB_FLOW)/connect_supplies.tcl
