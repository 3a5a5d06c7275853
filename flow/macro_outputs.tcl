# ---------------------------------------------------------------------------
# macro_outputs.tcl  A buffer beside each SRAM output whose net may detour
# ---------------------------------------------------------------------------

# An SRAM output may drive 64 fF at most. The resizer places its buffers
# on a net's Steiner tree, which crosses an SRAM wherever its loads lie on
# the far side, and the detailed router then takes the net round the SRAM
# where no TopMetal1 window is open over it. On the build of commit
# d3591ff, a buffer that the last ECO round put on the record memory's
# A_DOUT[49] stood 220 um from the pin on the far side of the memory; the
# route ran 618 um round it, 153.4 fF at the slow corner in sign-off, and
# the round judged the new net on its estimate (under the limit).
# Each signal net driven by a macro output gets a buffer beside the pin,
# on the pin's side of the macro and ahead of all its loads, where the
# net's load at the slow corner is above nine tenths of the pin's limit,
# or where the round changed the net's pins (its route is then new). The
# buffer's output limit is some twenty times the SRAM's, so the detour
# that the buffer drives stays well inside it.

# Side of the macro that a pin lies on, and a point just outside it
proc macro_pin_location { inst_box pin_box micron } {
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
  set gaps [list \
    [list [expr {$x - [$inst_box xMin]}] left] \
    [list [expr {[$inst_box xMax] - $x}] right] \
    [list [expr {$y - [$inst_box yMin]}] bottom] \
    [list [expr {[$inst_box yMax] - $y}] top]]
  set side [lindex [lsort -real -index 0 $gaps] 0 1]
  set offset [expr {3.0 * $micron}]
  switch $side {
    left   { set x [expr {[$inst_box xMin] - $offset}] }
    right  { set x [expr {[$inst_box xMax] + $offset}] }
    bottom { set y [expr {[$inst_box yMin] - $offset}] }
    top    { set y [expr {[$inst_box yMax] + $offset}] }
  }
  return [list [expr {$x / $micron}] [expr {$y / $micron}]]
}

source $::env(IRB_FLOW)/eco_state.tcl

# Buffers every such net; pins_before maps net names to their pins at the
# start of the round. Returns the number of buffers inserted.
set ::irb_macro_buffer_names 0
proc buffer_macro_outputs { block pins_before scene buffer_cell } {
  set micron [$block getDbUnitsPerMicron]
  set count 0
  set_cmd_units -capacitance fF
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net isDoNotTouch] } {
        continue
      }
      set loads {}
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } {
          lappend loads $other
        }
      }
      if { [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
        continue
      }
      if { [llength $loads] == 1 && [string match macro_out_* [[[lindex $loads 0] getInst] getName]] } {
        continue
      }
      set net_name [$net getName]
      set changed [expr {![dict exists $pins_before $net_name] \
                         || [dict get $pins_before $net_name] ne [net_pins $net]}]
      set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
      lassign [driver_pin_load $pin_name $scene] load limit
      if { !$changed && $load <= 0.9 * $limit } {
        continue
      }
      set location [macro_pin_location [$inst getBBox] [$iterm getBBox] $micron]
      set sta_loads {}
      foreach load_iterm $loads {
        set load_name "[[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]"
        set load_pin [get_pins -quiet $load_name]
        if { [llength $load_pin] != 1 } {
          error "Load $load_name of $pin_name not found in the timing graph"
        }
        lappend sta_loads $load_pin
      }
      incr count
      set prefix macro_out_${::irb_eco_round}_[incr ::irb_macro_buffer_names]
      insert_buffer -buffer_cell $buffer_cell -load_pins $sta_loads -location $location \
        -buffer_name ${prefix}_ -net_name ${prefix}_net
      puts "Macro output $pin_name: $load fF against $limit fF[expr {$changed ? ", pins changed" : ""}],\
            [llength $loads] loads behind a buffer at $location"
    }
  }
  set_cmd_units -capacitance pF
  return $count
}
