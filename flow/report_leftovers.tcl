# ---------------------------------------------------------------------------
# report_leftovers.tcl  Leftovers pass ahead of the final report
# ---------------------------------------------------------------------------

# The leftovers pass (flow/final_leftovers.tcl) runs in the final report's
# session, which reads the density fill stage's database afresh. In the
# density fill stage's own session, after the last round's routes, the
# pass stopped at its first timing query with EST-0104 (inconsistent
# parasitics state; build of commit 55bef5e). The stage drops the ECO's
# settings, which are set again from their saved copies, and the fillers
# make way for the pass's cells.
foreach name {FILL_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT MATCH_CELL_FOOTPRINT} {
  set ::env($name) $::env(IRB_SAVED_$name)
}
remove_fillers
source $::env(IRB_FLOW)/final_leftovers.tcl
filler_placement $::env(FILL_CELLS)
check_placement
