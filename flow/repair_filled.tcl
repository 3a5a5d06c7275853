# ---------------------------------------------------------------------------
# repair_filled.tcl  Last timing ECO round in a session of its own
# ---------------------------------------------------------------------------

# A round that follows another in the same session loses the extracted
# parasitics after its first change (on the routed database of release 1.0
# the worst slack read -1.386 ns, then -0.240 ns after one resize), so the
# last round runs in this stage, which starts from the routed database.
# The stage drops the settings of earlier stages, and the ECO's are set
# again from their saved copies.
foreach name {FILL_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT MATCH_CELL_FOOTPRINT} {
  set ::env($name) $::env(IRB_SAVED_$name)
}

# Filler cells out, so that new and resized cells can be legalised
remove_fillers
set ::irb_eco_odb $::env(RESULTS_DIR)/5_route.odb
set ::irb_eco_round [expr { $::env(IRB_ECO_ROUNDS) + 1 }]
source $::env(IRB_FLOW)/repair_routed.tcl

filler_placement $::env(FILL_CELLS)
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
