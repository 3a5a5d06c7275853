# ---------------------------------------------------------------------------
# scan_capture_sdf.tcl  SDF of the final database at one corner
# ---------------------------------------------------------------------------

source $::env(IRB_FLOW)/flow_vars.tcl
set libraries [string toupper $::env(IRB_CORNER)]_LIB_FILES
read_flow_vars $::env(IRB_VARS) [list $libraries]

read_db $::env(IRB_CHECK_ODB)
foreach lib $::env($libraries) {
  read_liberty $lib
}

# Port drivers and loads of the capture mode. Its case analysis is left
# out, since a disabled arc would be missing from the SDF.
set ::irb_mode capture
source $::env(IRB_CONSTRAINTS)/irb_chip_clocks.sdc
source $::env(IRB_CONSTRAINTS)/irb_chip_ports.sdc
unset_timing_derate

read_spef $::env(IRB_SPEF)
write_sdf -include_typ -digits 4 -no_timestamp $::env(IRB_SDF)
