# ---------------------------------------------------------------------------
# report_placed.tcl  Placed timing of one mode at the slow corner
# ---------------------------------------------------------------------------

source $::env(IRB_FLOW)/flow_vars.tcl
read_flow_vars $::env(IRB_VARS) {SLOW_LIB_FILES PLATFORM_DIR IRB_CONSTRAINTS IRB_RC_SLOW_SCALE}
set ::env(IRB_CORNER) slow
set mode $::env(IRB_MODE)
set report $::env(IRB_REPORT)

read_db $::env(IRB_CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(IRB_CONSTRAINTS)/irb_chip_$mode.sdc
source $::env(IRB_FLOW)/layer_rc.tcl
estimate_parasitics -placement

# Clocks are ideal until the tree is built.
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]

set out [open $report w]
puts $out [format "%-10s %-6s %10s %12s %10s" mode corner wns_ns tns_ns hold_ns]
puts $out [format "%-10s %-6s %10.3f %12.3f %10.3f" $mode slow $worst $total $hold]
close $out

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins fanout} -digits 3 >> $report
report_checks -path_delay min -group_path_count 3 -digits 3 >> $report
puts "$mode slow: wns [format %.3f $worst] ns, tns [format %.3f $total] ns, hold [format %.3f $hold] ns"
