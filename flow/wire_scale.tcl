# ---------------------------------------------------------------------------
# wire_scale.tcl  Placement estimate of wire capacitance, scaled to the routes
# ---------------------------------------------------------------------------

# The ECO times unchanged nets on their extracted routes and the nets that
# it changes on placement estimates. On the routed database of the second
# clean-checkout build (flow variant chip) the extraction read 1.19 times
# the estimate's wire capacitance over all signal nets, and 1.25 times over
# the nets estimated at 40 fF or more. One net of 250 um (a221oi_1 to an
# or4_2 of the association claim path) was estimated at 52.7 fF and
# extracted at 72.6 fF; the last round's setup repair met its margin of
# 0.05 ns on estimates that the new routes didn't keep, and sign-off read
# -0.121 ns through that net. So the slow corner's signal wire capacitance
# of the estimate is scaled by the ratio that this round measures, before
# the repair. The fast corner keeps the platform's value, so that the hold
# repair does not count on capacitance that a new route may not have.

# Estimated wire capacitance of each signal net with two pins or more, in
# farads, at one scene
proc estimated_wire_caps { scene_name } {
  set scene [sta::find_scene $scene_name]
  if { $scene eq "NULL" || $scene eq "" } {
    error "wire_scale: no scene $scene_name"
  }
  set block [ord::get_db_block]
  set caps [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net getITermCount] < 2 } {
      continue
    }
    set sta_net [get_nets -quiet [$net getName]]
    if { $sta_net eq "" } {
      continue
    }
    dict set caps [$net getName] [$sta_net wire_capacitance $scene max]
  }
  if { [dict size $caps] == 0 } {
    error "wire_scale: no signal nets estimated"
  }
  return $caps
}

# Ratio of the annotated wire capacitance to the estimate, summed over the
# nets of the estimate
proc wire_cap_ratio { scene_name estimates } {
  set scene [sta::find_scene $scene_name]
  set estimated 0.0
  set annotated 0.0
  dict for {name cap} $estimates {
    set estimated [expr { $estimated + $cap }]
    set annotated [expr { $annotated + [[get_nets $name] wire_capacitance $scene max] }]
  }
  if { $estimated <= 0.0 || $annotated <= 0.0 } {
    error "wire_scale: estimated $estimated F, annotated $annotated F"
  }
  return [expr { $annotated / $estimated }]
}

# Scale the signal wire capacitance of one scene's estimate by the ratio
# that the extraction shows. A ratio below 1 leaves the estimate as it is.
proc scale_signal_wire_cap { scene_name estimates } {
  set ratio [wire_cap_ratio $scene_name $estimates]
  set scene [sta::find_scene $scene_name]
  set resistance [est::wire_signal_resistance $scene]
  set capacitance [est::wire_signal_capacitance $scene]
  if { $capacitance <= 0.0 } {
    error "wire_scale: signal wire capacitance of $scene_name is $capacitance"
  }
  set scale [expr { max(1.0, $ratio) }]
  set scaled [expr { $capacitance * $scale }]
  est::set_h_wire_signal_rc_cmd $scene $resistance $scaled
  est::set_v_wire_signal_rc_cmd $scene $resistance $scaled
  puts [format "Signal wire capacitance at %s: extraction %.3f times the estimate over %d nets,\
    estimate scaled by %.3f (%.4g to %.4g F/m)" $scene_name $ratio [dict size $estimates] \
    $scale $capacitance $scaled]
  return $scale
}
