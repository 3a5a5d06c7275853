# ---------------------------------------------------------------------------
# layer_rc.tcl  Estimated wire parasitics by corner
# ---------------------------------------------------------------------------

# The platform's values are correlated with nominal extraction. Sign-off
# times the slow corner with capacitance scaled by IRB_RC_SLOW_SCALE and
# the fast corner by IRB_RC_FAST_SCALE, so each corner gets the platform's
# values with its own capacitance. A session of one corner (IRB_CORNER)
# has no named corners and takes that corner's values for all.
source $::env(PLATFORM_DIR)/setRC.tcl

if { [info exists ::env(IRB_CORNER)] } {
  set rc_corners [list $::env(IRB_CORNER) {}]
} else {
  set rc_corners [list slow {-corner slow} fast {-corner fast}]
}

set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_lines [split [read $platform_rc] "\n"]
close $platform_rc

set rc_scaled 0
foreach line $rc_lines {
  set line [string trim $line]
  if { [regexp {^(set_layer_rc|set_wire_rc)\s+(-layer\s+\S+|-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)$} \
          $line -> command target resistance capacitance] } {
    foreach {corner corner_args} $rc_corners {
      set scale $::env(IRB_RC_[string toupper $corner]_SCALE)
      $command {*}$target -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_args
    }
    incr rc_scaled
  }
}
if { $rc_scaled == 0 } {
  error "No layer or wire values read from $::env(PLATFORM_DIR)/setRC.tcl"
}
