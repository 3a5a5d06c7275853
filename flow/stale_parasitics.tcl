# ---------------------------------------------------------------------------
# stale_parasitics.tcl  Stop on parasitics that miss the netlist
# ---------------------------------------------------------------------------

# A SPEF read onto a netlist that changed after its extraction names pins
# that have left their nets (STA-1651), and the nets that lost or gained
# pins are then only partly annotated. Either stops the stage. Drivers
# without any parasitics are not counted, because ports, pad pins and the
# clock tree's load cells drive no wire.
proc stop_on_stale_parasitics { label output } {
  set stale [regexp -all -line {STA-1651} $output]
  if { ![regexp -line {Found (\d+) partially unannotated drivers} $output -> partial] } {
    error "$label: no parasitic annotation report in the session's output"
  }
  if { $stale > 0 || $partial > 0 } {
    error "$label: $stale STA-1651 warnings and $partial partially annotated drivers, the parasitics miss the netlist"
  }
  puts "$label: parasitics match the netlist"
}

# Reads a corner's SPEF onto a database in a session of its own
proc check_spef { odb spef corner } {
  set status [catch {exec env IRB_CORNER=$corner IRB_CHECK_ODB=$odb IRB_CHECK_SPEF=$spef \
                       openroad -exit -no_init -threads 1 $::env(IRB_FLOW)/spef_check.tcl 2>@1} output]
  if { $status } {
    puts $output
    error "Parasitic check of [file tail $spef] failed to run"
  }
  puts [join [lsearch -all -inline [split $output "\n"] {*STA-1651*}] "\n"]
  stop_on_stale_parasitics "Parasitics [file tail $spef] on [file tail $odb]" $output
}
