# ---------------------------------------------------------------------------
# macro_edges.tcl  Routing over the inner SRAMs held to what routes
# ---------------------------------------------------------------------------

# An SRAM inside the core (the descriptor, bitmap, record and priority
# memories) has logic on both of its long sides, and nets cross it on
# TopMetal1, the one vertical signal layer above its Metal4 supply pins.
# Each crossing drops to Metal4 beside the macro. The global router counts
# capacity on the edges between its 7.2 um cells, so it placed those drops
# in the cell row that the macro's far edge cuts: the record memory's
# south edge lies 0.72 um above a cell line, and the detailed router, with
# no room for a TopVia1 and a Via4 in that strip, ran the nets over the
# macro on Metal4 and Metal5 between its supply pins and the macro grid's
# straps. Both builds at Liberty 0.1.4 stalled there at about 90 shorts
# and spacing markers.
#
# Metal4 and Metal5 are closed over each inner SRAM. On its far side the
# closure reaches out to the next cell line, so that the global router
# finds no capacity for a drop in the cut cell row and places it in the
# free row beyond. On its pin side the closure stops at the cell line
# inside the pin edge (the floorplan puts that edge within a track of a
# line), so the pins' row stays open. The macro's own Metal2 and Metal3
# obstructions already cover it. Sourcing this again adds nothing.
#
# TopMetal1 over the same span keeps one wire window in each global routing
# cell column. The global router counted two or three crossings a column
# over the record memory as routable, and they gathered where the nets
# from the channel below met the middle band (three a column at x 792, 900
# and 972 um in the first release 2.0 try, five with the memory centred on
# its row); the detailed router left TopMetal1 shorts and Metal4 detours
# there. With one window a column the global router sends the rest round
# the macro's ends. A window is a wire width plus a spacing on each side,
# centred on the track nearest the column's middle whose window keeps clear
# of the TopMetal1 supply straps over the macro. A column whose tracks all
# lie too near a strap keeps no window: in the first build with windows
# the window of the column at x 1,936.8 um lay 0.38 um from the VSS strap
# at 1,942.28 um, the global router counted it as a free track, and the
# detailed router ran the net beside it against a blocking stripe (TopMetal1)
# or across the memory on Metal4.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr { round($::env(IRB_GCELL) * $dbu) }]
# On a routed database (the ECO rounds) the router's grid is at hand
set grid [$block getGCellGrid]
if { $grid ne "NULL" } {
  set lines [$grid getGridY]
  if { [llength $lines] > 2 && [lindex $lines 2] - [lindex $lines 1] != $gcell } {
    error "macro_edges: global routing cell [expr { ([lindex $lines 2] - [lindex $lines 1]) / double($dbu) }] um, IRB_GCELL $::env(IRB_GCELL) um"
  }
}
set core [$block getCoreArea]
set layers [list [$tech findLayer Metal4] [$tech findLayer Metal5]]

set top [$tech findLayer TopMetal1]
set track_grid [$block findTrackGrid $top]
if { $track_grid eq "NULL" } {
  error "macro_edges: no TopMetal1 tracks"
}
set track_x [$track_grid getGridX]
set half_window [expr { [$top getWidth] / 2 + [$top getSpacing] }]

# TopMetal1 supply straps: x from, x to, y from, y to
set top_straps {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] ne $top } {
        continue
      }
      lappend top_straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
    }
  }
}
if { [llength $top_straps] == 0 } {
  error "macro_edges: no TopMetal1 supply strap"
}

set existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict set existing [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
}

set closed 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  # Rows on the core's edges have logic on one side only
  if { $y1 < [$core yMin] + $gcell || $y2 > [$core yMax] - $gcell } {
    continue
  }
  # The pin edge is the one nearer the signal pins' mean height
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr { $sum + ([$pin yMin] + [$pin yMax]) / 2.0 }]
    incr count
  }
  if { $count == 0 } {
    error "macro_edges: [$inst getName] has no signal pins"
  }
  if { $sum / $count < ($y1 + $y2) / 2.0 } {
    set low [expr { int(ceil(double($y1) / $gcell)) * $gcell }]
    set high [expr { int(ceil(double($y2) / $gcell)) * $gcell }]
  } else {
    set low [expr { int(floor(double($y1) / $gcell)) * $gcell }]
    set high [expr { int(floor(double($y2) / $gcell)) * $gcell }]
  }
  foreach layer $layers {
    set key [list [$layer getName] [$box xMin] $low [$box xMax] $high]
    if { [dict exists $existing $key] } {
      continue
    }
    dict set existing $key 1
    odb::dbObstruction_create $block $layer [$box xMin] $low [$box xMax] $high
  }

  # TopMetal1 windows, one a column, clear of the supply straps
  set x1 [$box xMin]
  set x2 [$box xMax]
  set straps {}
  foreach strap $top_straps {
    lassign $strap left right bottom upper
    if { $left < $x2 && $right > $x1 && $bottom < $high && $upper > $low } {
      lappend straps [list $left $right]
    }
  }
  set windows {}
  set shut 0
  for { set column [expr { $x1 / $gcell }] } { $column * $gcell < $x2 } { incr column } {
    set middle [expr { $column * $gcell + $gcell / 2 }]
    set best ""
    foreach x $track_x {
      if { $x < $column * $gcell || $x >= ($column + 1) * $gcell } {
        continue
      }
      set clear 1
      foreach strap $straps {
        lassign $strap left right
        if { $x - $half_window < $right && $x + $half_window > $left } {
          set clear 0
          break
        }
      }
      if { $clear && ($best eq "" || abs($x - $middle) < abs($best - $middle)) } {
        set best $x
      }
    }
    if { $best eq "" } {
      incr shut
      continue
    }
    lappend windows [expr { $best - $half_window }] [expr { $best + $half_window }]
  }
  set edge $x1
  set stripes 0
  foreach {left right} $windows {
    if { $left > $edge } {
      set key [list TopMetal1 $edge $low [expr { min($left, $x2) }] $high]
      if { ![dict exists $existing $key] } {
        dict set existing $key 1
        odb::dbObstruction_create $block $top $edge $low [expr { min($left, $x2) }] $high
      }
      incr stripes
    }
    set edge [expr { max($edge, $right) }]
  }
  if { $edge < $x2 } {
    set key [list TopMetal1 $edge $low $x2 $high]
    if { ![dict exists $existing $key] } {
      dict set existing $key 1
      odb::dbObstruction_create $block $top $edge $low $x2 $high
    }
    incr stripes
  }

  incr closed
  puts [format "Macro edges: %s closed on Metal4 and Metal5 from y %.2f to %.2f (macro %.2f to %.2f), TopMetal1 in %d stripes, %d windows, %d columns shut by a strap" \
          [$inst getName] [expr { $low / double($dbu) }] [expr { $high / double($dbu) }] \
          [expr { $y1 / double($dbu) }] [expr { $y2 / double($dbu) }] $stripes \
          [expr { [llength $windows] / 2 }] $shut]
}
if { $closed == 0 } {
  error "macro_edges: no inner SRAM found"
}
