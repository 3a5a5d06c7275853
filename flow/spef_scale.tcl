# ---------------------------------------------------------------------------
# spef_scale.tcl  Corner capacitance carried in a SPEF's capacitance unit
# ---------------------------------------------------------------------------

# The kit's extraction rules are nominal. A corner whose capacitance is
# scaled gets the nominal SPEF with the scale as its capacitance unit, which
# every reader multiplies into each capacitance; resistances stay as they
# are. Fails on a SPEF whose unit is not 1 PF.
proc write_scaled_spef { nominal_spef corner_spef scale } {
  set source [open $nominal_spef]
  set parasitics [read $source]
  close $source
  if { ![regexp -line {^\*C_UNIT 1 PF$} $parasitics] } {
    error "No capacitance unit of 1 PF in $nominal_spef"
  }
  set scaled [regsub -line {^\*C_UNIT 1 PF$} $parasitics "*C_UNIT $scale PF"]
  set target [open $corner_spef w]
  puts -nonewline $target $scaled
  close $target
}
