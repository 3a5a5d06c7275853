# ---------------------------------------------------------------------------
# load_report.tcl  Pins over their load or slew limit on extracted routes
# ---------------------------------------------------------------------------

# Run in a session of its own on a written copy of the database, at the
# slow corner with its extracted parasitics. Lists the pins over their
# capacitance or slew limit, and the macro outputs loaded above nine tenths
# of theirs, one pin a line with the check and the figures.
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(IRB_LOAD_ODB)
read_sdc $::env(IRB_CONSTRAINTS)/irb_chip_flow.sdc
set_propagated_clock [all_clocks]
source $::env(IRB_FLOW)/layer_rc.tcl
read_spef $::env(IRB_LOAD_SPEF)
report_parasitic_annotation

set out [open $::env(IRB_LOAD_REPORT) w]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set check ""
foreach line [split $violators "\n"] {
  if { [regexp {^max (slew|capacitance)} $line -> kind] } {
    set check $kind
  } elseif { [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\(VIOLATED\)$} $line -> pin limit value slack] } {
    if { $check eq "" } {
      error "Violator before any check heading: $line"
    }
    puts $out "$pin $check $value $limit"
  }
}

# Macro outputs near their limit
source $::env(IRB_FLOW)/eco_state.tcl
set_cmd_units -capacitance fF
set block [ord::get_db_block]
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    lassign [driver_pin_load $pin_name $scene] load limit
    if { $load > 0.9 * $limit } {
      puts $out "$pin_name near_capacitance [expr {$load / 1000.0}] [expr {$limit / 1000.0}]"
    }
  }
}
close $out
puts "Load report written: $::env(IRB_LOAD_REPORT)"
