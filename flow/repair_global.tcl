# ---------------------------------------------------------------------------
# repair_global.tcl  Repair on the global routes, then antenna diodes
# ---------------------------------------------------------------------------

# Slew, load and setup
# Detours around the association array make some nets far longer than
# placement estimated (one o21ai_1 net reached 0.42 pF), so slew, load and
# setup are repaired again on the global routes.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Hold, as after the clock tree
# The routed clock nets shift the skew inside the association array. The
# video outputs stay out of this repair, since both corners are loaded and
# their delay chains were sized one corner at a time.
estimate_parasitics -global_routing
set video_out [get_ports {vout_data[*] vout_sos vout_valid}]
set test_cells [get_cells u_core.u_testctl.u_scan_*_buf_*]
set_false_path -hold -to $video_out
unset_dont_touch $test_cells
repair_timing_helper -hold
set_dont_touch $test_cells
unset_path_exceptions -hold -to $video_out
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Antenna diodes with margin
# Detailed routes run longer than their guides, so the repair aims 30%
# below the ratio limits and detailed routing seldom needs another round.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(IRB_FLOW)/connect_supplies.tcl
