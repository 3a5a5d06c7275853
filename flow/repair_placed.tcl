# ---------------------------------------------------------------------------
# repair_placed.tcl  Setup repair ahead of detailed placement
# ---------------------------------------------------------------------------

# The stock place stage only repairs slew and fanout. Setup is repaired here
# at both corners, so that the placed timing shows what the logic can reach.
estimate_parasitics -placement
repair_timing_helper -setup

# Rebuffer strings
# repair_timing can leave strings of dozens of rebuffer cells on a path that
# it then fails to close. Every rebuffer that feeds only another rebuffer is
# removed with its load, and the repair runs again without new buffers.
set block [ord::get_db_block]
set strung {}
foreach inst [$block getInsts] {
  if { ![string match rebuffer* [$inst getName]] } {
    continue
  }
  set loads {}
  foreach pin [[[$inst findITerm X] getNet] getITerms] {
    if { [$pin isInputSignal] } {
      lappend loads [[$pin getInst] getName]
    }
  }
  if { [llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]] } {
    lappend strung [$inst getName] [lindex $loads 0]
  }
}
set strung [lsort -unique $strung]
puts "Rebuffer strings: [llength $strung] cells"
if { [llength $strung] } {
  remove_buffers {*}$strung
  estimate_parasitics -placement
  repair_timing_helper -setup -sequence "unbuffer,sizeup,swap"
}

source $::env(IRB_FLOW)/connect_supplies.tcl
