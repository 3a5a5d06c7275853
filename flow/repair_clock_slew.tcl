# ---------------------------------------------------------------------------
# repair_clock_slew.tcl  Local buffers for slow register clock pins
# ---------------------------------------------------------------------------

# A gated clock of one slot field reaches flops spread over most of the
# association array, and the far end of its leaf net can miss the clock
# slew limit. The register clock pins over IRB_CLOCK_SLEW_NS, which the
# slow corner sets, are moved behind a new buffer halfway between the net's
# driver and them, which cuts the wire that sets their slew in two.
set slew_limit $::env(IRB_CLOCK_SLEW_NS)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew <= $slew_limit } {
    continue
  }
  set net [get_nets -of_objects $pin]
  dict lappend slow_pins [get_full_name $net] $pin
}

# Groups of pins within IRB_CLOCK_GROUP_UM of each other, since the loads
# of one leaf net can lie at opposite sides of the core
set group_reach [expr {$::env(IRB_CLOCK_GROUP_UM) * $micron}]
set buffered 0
dict for {net_name pins} $slow_pins {
  set driver [lindex [get_pins -of_objects [get_nets $net_name] -filter "direction==output"] 0]
  if { $driver eq "" } {
    puts "Clock slew on $net_name: driven by a port, left"
    continue
  }
  set loads {}
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend loads [list $x $y $pin]
  }
  set loads [lsort -integer -index 0 $loads]
  while { [llength $loads] > 0 } {
    lassign [lindex $loads 0] seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load x y
      if { abs($x - $seed_x) + abs($y - $seed_y) <= $group_reach } {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest

    set sum_x 0
    set sum_y 0
    set group_pins {}
    foreach load $group {
      lassign $load x y pin
      incr sum_x $x
      incr sum_y $y
      lappend group_pins $pin
    }
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
    set location [list [expr {($driver_x + double($sum_x) / [llength $group]) / 2 / $micron}] \
                       [expr {($driver_y + double($sum_y) / [llength $group]) / 2 / $micron}]]
    incr buffered
    insert_buffer -buffer_cell $::env(IRB_CLOCK_SLEW_BUFFER) -load_pins $group_pins -location $location \
      -buffer_name clkslew_${::irb_clock_slew_stage}_${buffered}_ \
      -net_name clkslew_${::irb_clock_slew_stage}_${buffered}_net
    [sta::sta_to_db_net [get_nets -of_objects [lindex $group_pins 0]]] setSigType CLOCK
    puts "Clock slew on $net_name: [llength $group_pins] pins behind a local buffer"
  }
}
puts "Local clock buffers added: $buffered"
