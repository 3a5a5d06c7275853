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
# The slow corner is timed with every capacitance scaled by
# IRB_RC_SLOW_SCALE and the fast corner by IRB_RC_FAST_SCALE.
source $::env(IRB_FLOW)/spef_scale.tcl
foreach corner {slow fast} {
  write_scaled_spef $::env(IRB_EXTRACT_SPEF) \
    [file rootname $::env(IRB_EXTRACT_SPEF)]_$corner.spef \
    $::env(IRB_RC_[string toupper $corner]_SCALE)
}
