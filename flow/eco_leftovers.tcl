# ---------------------------------------------------------------------------
# eco_leftovers.tcl  Antenna nets and router markers left by the ECO routes
# ---------------------------------------------------------------------------

# Antenna ratios left after the diode rounds
# The kit's rules relieve the cumulative area ratio (CAR) by diffusion on
# the net, but the router's antenna check holds every pin to the plain
# ratio of 200 whatever diodes the net carries: a net of variant chip kept
# CAR 271.7 on Metal3 at a sg13g2_buf_2 input through three rounds, one
# more diode each round (runs/eco_leftovers.rst). What lowers the ratio is
# more gate area on the pin. Each pin still over its ratio is handled once:
# its cell is replaced by the smallest cell of its family whose input
# capacitance, the measure of its gate area here, is larger by the ratio
# and a third more; a cell without such a sibling gets a buffer of that
# size beside it, which takes the long route off its input. The changed
# cells are legalised with every other cell held, and their nets lose their
# wires. The count of cells changed is returned.

# Pins over a ratio in a check_antennas report, with the worst factor over
# its limit: a dict of "instance/pin" to factor.
proc antenna_violating_pins { report } {
  set pins [dict create]
  set pin {}
  set ratio 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*Pin:\s+(\S+)} $line -> name] } {
      set pin $name
    } elseif { [regexp {^\s*Net:} $line] } {
      set pin {}
    } elseif { [regexp {area ratio:\s+([0-9.]+)} $line -> value] } {
      set ratio $value
    } elseif { [regexp {Required ratio:\s+([0-9.]+).*\(VIOLATED\)} $line -> limit] } {
      if { $pin eq {} || $limit <= 0 } {
        close $file
        error "Antenna report $report: a violated ratio outside a pin: $line"
      }
      set factor [expr { $ratio / $limit }]
      if { ![dict exists $pins $pin] || [dict get $pins $pin] < $factor } {
        dict set pins $pin $factor
      }
    }
  }
  close $file
  return $pins
}

proc find_inst_by_report_name { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}

# Input capacitance of a cell's pin at the corner of the first library
proc pin_input_cap { cell pin } {
  set lib_pin [lindex [get_lib_pins -quiet */$cell/$pin] 0]
  if { $lib_pin eq {} } {
    return 0
  }
  return [get_property $lib_pin capacitance]
}

# Smallest cell of the family of $cell (same name up to the drive suffix)
# whose pin $pin has at least $need times the input capacitance, or {}.
proc larger_sibling { cell pin need } {
  if { ![regexp {^(.*_)[0-9]+$} $cell -> family] } {
    return {}
  }
  set base [pin_input_cap $cell $pin]
  set best {}
  set best_area 0
  foreach lib_cell [get_lib_cells -quiet */${family}*] {
    set name [get_name $lib_cell]
    if { ![regexp "^[string map {. \\.} $family]\[0-9\]+\$" $name] || $name eq $cell } {
      continue
    }
    if { [pin_input_cap $name $pin] >= $need * $base && $base > 0 } {
      set area [get_property $lib_cell area]
      if { $best eq {} || $area < $best_area } {
        set best $name
        set best_area $area
      }
    }
  }
  return $best
}

proc place_changed_cells { block insts } {
  set keep [dict create]
  foreach inst $insts {
    dict set keep [$inst getName] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if { ![dict exists $keep [$inst getName]] && [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# The cells are changed in the database itself: the resizer's commands
# stop on the estimator's state once the session has routed (EST-0104).
proc raise_antenna_gate_area { report buffers } {
  set block [ord::get_db_block]
  set changed {}
  set pins [antenna_violating_pins $report]
  if { [dict size $pins] == 0 } {
    error "Antenna report $report: nets over their ratio, but no violated pin read"
  }
  foreach pin_name [dict keys $pins] {
    set factor [dict get $pins $pin_name]
    set need [expr { $factor * 1.33 }]
    set inst_name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
    set mterm [string range $pin_name [expr { [string last / $pin_name] + 1 }] end]
    set inst [find_inst_by_report_name $block $inst_name]
    if { $inst eq "NULL" } {
      error "Antenna report $report: no instance $inst_name"
    }
    set iterm [$inst findITerm $mterm]
    set net [$iterm getNet]
    set cell [[$inst getMaster] getName]
    set sibling [larger_sibling $cell $mterm $need]
    if { $sibling ne {} && ![$inst isDoNotTouch] } {
      puts "Antenna gate area: $pin_name $cell -> $sibling (ratio [format %.2f $factor] of its limit)"
      $inst swapMaster [[ord::get_db] findMaster $sibling]
      lappend changed $inst
      continue
    }
    set base [pin_input_cap $cell $mterm]
    set buffer {}
    foreach candidate $buffers {
      if { [pin_input_cap $candidate A] >= $need * $base } {
        set buffer $candidate
        break
      }
    }
    if { $buffer eq {} } {
      set buffer [lindex $buffers end]
    }
    set name antenna_buffer_[$net getId]_[llength $changed]
    puts "Antenna gate area: $pin_name $cell gets $buffer $name (ratio [format %.2f $factor] of its limit)"
    set box [$iterm getBBox]
    set new [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$new findITerm A] connect $net
    [$new findITerm X] connect $new_net
    $new setLocation [$box xMin] [$box yMin]
    $new setPlacementStatus PLACED
    lappend changed $new
  }
  if { [llength $changed] == 0 } {
    return 0
  }
  place_changed_cells $block $changed
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  return [llength $changed]
}

# Router markers against a supply
# A marker between a signal net and a supply shape can outlast every pass
# of the router when the global route sends the net through the one spot:
# on variant chip a Metal5 wire shorted a VDD strap over an SRAM through
# two reroutes of its net from the global route on. For each such marker
# the marker's layer is closed for the reroute by a temporary obstruction
# over the marker and 2 um round it, unless a pin of the marker's nets lies
# within it, so that the global route of the net goes round it. The
# obstructions are returned, to be destroyed once the nets are routed.
proc marker_obstructions { block markers } {
  set tech [[ord::get_db] getTech]
  set margin [ord::microns_to_dbu 2.0]
  set obstructions {}
  foreach marker $markers {
    set srcs [lindex $marker 1]
    set bbox [lindex $marker 2]
    set supply 0
    set nets {}
    foreach word [split $srcs " \t"] {
      if { [string match "net:*" $word] } {
        set net [$block findNet [string range $word 4 end]]
        if { $net eq "NULL" } {
          continue
        }
        if { [$net isSpecial] } {
          set supply 1
        } else {
          lappend nets $net
        }
      }
    }
    if { !$supply || ![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                         $bbox -> x1 y1 x2 y2 layer_name] } {
      continue
    }
    set layer [$tech findLayer $layer_name]
    if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
      continue
    }
    set xl [expr { [ord::microns_to_dbu $x1] - $margin }]
    set yl [expr { [ord::microns_to_dbu $y1] - $margin }]
    set xh [expr { [ord::microns_to_dbu $x2] + $margin }]
    set yh [expr { [ord::microns_to_dbu $y2] + $margin }]
    set blocked 0
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        if { [$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl } {
          set blocked 1
        }
      }
    }
    if { $blocked } {
      puts "Marker at $bbox: a pin lies within 2 um, no obstruction"
      continue
    }
    puts "Marker at $bbox: $layer_name closed for the reroute"
    lappend obstructions [odb::dbObstruction_create $block $layer $xl $yl $xh $yh]
  }
  return $obstructions
}

# Markers that the database does not carry
# On variant chip a marker outlasted both reroutes of its net although the
# net's database wire had left the spot: after the second reroute the net
# ran round the memory on TopMetal1, and no signal net had a shape on the
# marker's layer within 0.5 um of it (runs/eco_leftovers.rst). Such a
# marker lies only in the router's own view of the session. A marker is
# taken as carried by the database when a shape of one of its signal nets
# on its layer touches its box; only those stop the stage. The others are
# listed, and the sign-off DRC of the final layout judges the spot.
proc net_shapes_at { net layer_name xl yl xh yh } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set hits 0
  while { [$itr getNextPath $path] } {
    while { [$itr getNextShape $shape] } {
      set rect [$shape cget -shape]
      set layers {}
      set via [$rect getTechVia]
      if { $via ne "NULL" } {
        foreach box [$via getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
      set layer [$shape cget -layer]
      if { $layer ne "NULL" } {
        lappend layers [$layer getName]
      }
      if { [lsearch -exact $layers $layer_name] >= 0
           && [$rect xMax] >= $xl && [$rect xMin] <= $xh
           && [$rect yMax] >= $yl && [$rect yMin] <= $yh } {
        incr hits
      }
    }
  }
  return $hits
}

# The markers of a router report whose signal nets have a shape at them
proc markers_in_database { block markers } {
  set carried {}
  foreach marker $markers {
    if { ![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
             [lindex $marker 2] -> x1 y1 x2 y2 layer_name] } {
      lappend carried $marker
      continue
    }
    set signal 0
    set hits 0
    foreach word [split [lindex $marker 1] " \t"] {
      if { [string match "net:*" $word] } {
        set net [$block findNet [string range $word 4 end]]
        if { $net ne "NULL" && ![$net isSpecial] } {
          incr signal
          incr hits [net_shapes_at $net $layer_name [ord::microns_to_dbu $x1] \
                       [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
        }
      }
    }
    if { $signal == 0 || $hits > 0 } {
      lappend carried $marker
    } else {
      puts "Marker not in the database: [string trim [lindex $marker 0]] [string trim [lindex $marker 1]] [string trim [lindex $marker 2]]"
    }
  }
  return $carried
}
