# ---------------------------------------------------------------------------
# report_clocked.tcl  Timing of one mode and corner on the clock tree
# ---------------------------------------------------------------------------

source $::env(IRB_FLOW)/flow_vars.tcl
set corner $::env(IRB_CORNER)
set libraries [string toupper $corner]_LIB_FILES
read_flow_vars $::env(IRB_VARS) [list $libraries PLATFORM_DIR IRB_CONSTRAINTS IRB_RC_[string toupper $corner]_SCALE]
set mode $::env(IRB_MODE)
set report $::env(IRB_REPORT)

# One corner a session, since a generated clock's latency mixes corners
read_db $::env(IRB_CHECK_ODB)
foreach lib $::env($libraries) {
  read_liberty $lib
}
read_sdc $::env(IRB_CONSTRAINTS)/irb_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(IRB_FLOW)/layer_rc.tcl
estimate_parasitics -placement

set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]

set out [open $report w]
puts $out [format "%-8s %-6s %10s %12s %10s %12s" mode corner setup_ns setup_tns_ns hold_ns hold_tns_ns]
puts $out [format "%-8s %-6s %10.3f %12.3f %10.3f %12.3f" $mode $corner $setup $setup_total $hold $hold_total]
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_clock_skew -digits 3 >> $report
puts [format "%s %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" \
        $mode $corner $setup $setup_total $hold $hold_total]
