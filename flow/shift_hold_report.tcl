# ---------------------------------------------------------------------------
# shift_hold_report.tcl  Scan shift hold misses of one corner
# ---------------------------------------------------------------------------

# One corner a session, since the generated vout_clk mixes corners
set corner $::env(IRB_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IRB_SHIFT_ODB)
read_sdc $::env(IRB_CONSTRAINTS)/irb_chip_shift.sdc
set_propagated_clock [all_clocks]

# Parasitics
# Extracted ones of this corner where a SPEF is given, else the placement
# estimate
source $::env(IRB_FLOW)/layer_rc.tcl
if { [info exists ::env(IRB_SHIFT_SPEF)] && $::env(IRB_SHIFT_SPEF) ne "" } {
  read_spef [file rootname $::env(IRB_SHIFT_SPEF)]_$corner.spef
  report_parasitic_annotation
} else {
  estimate_parasitics -placement
}

# Endpoints short of the margin
set margin $::env(IRB_SHIFT_MARGIN)
set out [open $::env(IRB_SHIFT_REPORT) w]
foreach path [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin] {
  set endpoint [get_full_name [get_property $path endpoint]]
  puts $out [format "%s %.3f" $endpoint [get_property $path slack]]
}
close $out
report_worst_slack -min
