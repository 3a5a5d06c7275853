# ---------------------------------------------------------------------------
# weak_drivers.tcl  Buffers after slow gates on paths short of the margin
# ---------------------------------------------------------------------------

# The setup repair sizes gates and buffers nets of several loads, but it
# leaves a gate that has no larger size driving a long net to one load. On
# the routed database of the second clean-checkout build (flow variant
# chip) an a221oi_1 of the association claim path drove 250 um of wire to
# one or4_2 pin, 1.1 ns of its stage at the slow corner, and 18 of the 22
# endpoints that sign-off read short of setup ran through it. With the
# estimate scaled to the extraction (flow/wire_scale.tcl), the repair ended
# at -0.071 ns; a buffer after that gate and four others of 0.5 ns or more,
# then another setup repair, ended at +0.05 ns on the same estimate.

# Output pins on the worst path to each endpoint short of the margin whose
# stage takes min_delay or more, as a dict net -> {driver cell delay}. The
# launch (a register's clock-to-output or a macro's read), buffers and
# inverters (which the repair sizes), delay cells (placed for hold), pads
# and macros, nets to a port (left to the port budgets) and nets that must
# not be touched are left out.
proc weak_driver_nets { margin min_delay } {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set previous ""
    set launch 1
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && [get_property $pin direction] eq "output" } {
        if { $launch } {
          set launch 0
        } elseif { $arrival - $previous >= $min_delay } {
          set inst [get_cells -of_objects $pin]
          set cell [get_property $inst ref_name]
          set master [[sta::sta_to_db_inst $inst] getMaster]
          set net [get_nets -of_objects $pin]
          set db_net [sta::sta_to_db_net $net]
          if { ![regexp {^sg13g2_(buf|inv|dlygate)} $cell] && ![$master isPad] && ![$master isBlock] \
                 && ![$db_net isDoNotTouch] && [$db_net getSigType] eq "SIGNAL" \
                 && [llength [$db_net getBTerms]] == 0 } {
            dict set nets [get_full_name $net] \
              [list [get_full_name $pin] $cell [format %.3f [expr { $arrival - $previous }]]]
          }
        }
      }
      set previous $arrival
    }
  }
  return $nets
}

# One buffer beside each such driver takes over all its loads. Returns the
# number of buffers inserted.
proc buffer_weak_drivers { margin min_delay buffer_cell } {
  set nets [weak_driver_nets $margin $min_delay]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  dict for {name driver} $nets {
    lassign $driver pin cell delay
    set loads [get_pins -of_objects [get_nets $name] -filter "direction==input"]
    if { [llength $loads] == 0 } {
      error "weak_drivers: net $name has no load pins"
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin]]] getLocation] x y
    incr count
    insert_buffer -buffer_cell $buffer_cell -load_pins $loads \
      -location [list [expr { double($x) / $micron }] [expr { double($y) / $micron }]] \
      -buffer_name weak_drive_${::irb_eco_round}_${count}_ \
      -net_name weak_drive_${::irb_eco_round}_${count}_net
    puts "Weak driver $pin ($cell, $delay ns) on $name: $buffer_cell for [llength $loads] loads"
  }
  puts "Weak drivers buffered: $count"
  return $count
}
