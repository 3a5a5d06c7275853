# ---------------------------------------------------------------------------
# eco_state.tcl  Procedures that the routed ECO's scripts share
# ---------------------------------------------------------------------------

# Pins of a net as instance/pin names, sorted
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Master of each instance, by name: the state that flow/route_changes.tcl
# compares with after the edits
proc eco_masters { block } {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Pins of each signal net, by name
proc eco_pins { block } {
  set pins [dict create]
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  return $pins
}

# Point halfway between a driver and the centroid of its loads (timing
# graph pins), in microns
proc loads_midpoint { driver_inst loads micron } {
  lassign [$driver_inst getLocation] driver_x driver_y
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {($driver_x + double($sum_x) / [llength $loads]) / 2 / $micron}] \
               [expr {($driver_y + double($sum_y) / [llength $loads]) / 2 / $micron}]]
}

# Load and limit of a driver pin's net at a scene, in the command units
proc driver_pin_load { pin_name scene } {
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 } {
    error "Driver $pin_name not found in the timing graph"
  }
  sta::redirect_string_begin
  sta::report_capacitance_checks [get_nets -of_objects $pin] 1 0 1 [list $scene] max
  set check [sta::redirect_string_end]
  if { ![regexp {max capacitance\s+([0-9.]+)} $check -> limit] \
       || ![regexp {\ncapacitance\s+([0-9.]+)} $check -> load] } {
    error "Load check of $pin_name not read: $check"
  }
  return [list $load $limit]
}
