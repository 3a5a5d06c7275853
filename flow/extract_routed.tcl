# ---------------------------------------------------------------------------
# extract_routed.tcl  Parasitics of the detailed routes
# ---------------------------------------------------------------------------

# Run in a session of its own, because extract_parasitics drops the
# router's patch wires from the database that it reads.
read_db $::env(IRB_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(IRB_EXTRACT_SPEF)

# Corner capacitance
# The rules are nominal. The slow corner is timed with every capacitance
# scaled by IRB_RC_SLOW_SCALE and the fast corner by IRB_RC_FAST_SCALE,
# which the SPEF carries in its capacitance unit.
set nominal [open $::env(IRB_EXTRACT_SPEF)]
set parasitics [read $nominal]
close $nominal
foreach corner {slow fast} {
  set scale $::env(IRB_RC_[string toupper $corner]_SCALE)
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $scale PF"]
  if { $scaled eq $parasitics } {
    error "No capacitance unit of 1 PF in $::env(IRB_EXTRACT_SPEF)"
  }
  set corner_spef [open [file rootname $::env(IRB_EXTRACT_SPEF)]_$corner.spef w]
  puts -nonewline $corner_spef $scaled
  close $corner_spef
}
