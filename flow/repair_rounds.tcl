# ---------------------------------------------------------------------------
# repair_rounds.tcl  Rounds of the timing ECO on the detailed routes
# ---------------------------------------------------------------------------

# Each round extracts the routes of the round before, so the nets that the
# last round changed are judged on their real routes, not on the placement
# estimates that the round sized them with. The database between rounds is
# written for the extraction, which runs in a session of its own.
set ::irb_eco_odb $::env(RESULTS_DIR)/5_2_route.odb
for { set ::irb_eco_round 1 } { $::irb_eco_round <= $::env(IRB_ECO_ROUNDS) } { incr ::irb_eco_round } {
  if { $::irb_eco_round > 1 } {
    set ::irb_eco_odb $::env(OBJECTS_DIR)/eco_round_[expr { $::irb_eco_round - 1 }].odb
    write_db $::irb_eco_odb
  }
  source $::env(IRB_FLOW)/repair_routed.tcl
}
