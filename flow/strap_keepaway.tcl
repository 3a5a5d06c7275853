# ---------------------------------------------------------------------------
# strap_keepaway.tcl  Keep-away beside the wide TopMetal2 supply lines
# ---------------------------------------------------------------------------

# TM2.bR: beside a TopMetal2 line wider than 5 um, another TopMetal2 line
# needs 5 um of space where the two run side by side for more than 50 um.
# The straps and the core ring on TopMetal2 are 10 um wide, so a band of
# 5 um along both long sides of each of them is closed to signal routing by
# obstructions, which the global and the detailed router both honour. The
# bands abut the supply lines and never overlap them. Sourcing this again
# adds nothing.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set band [expr { 5 * $dbu }]
set wide [expr { 5 * $dbu }]

set existing [dict create]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $layer } {
    dict set existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
  }
}

set added 0
set lines 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getTechLayer] ne $layer } {
        continue
      }
      set x1 [$wire xMin]
      set y1 [$wire yMin]
      set x2 [$wire xMax]
      set y2 [$wire yMax]
      if { min($x2 - $x1, $y2 - $y1) <= $wide } {
        continue
      }
      incr lines
      if { $x2 - $x1 >= $y2 - $y1 } {
        set bands [list [list $x1 [expr { $y1 - $band }] $x2 $y1] \
                        [list $x1 $y2 $x2 [expr { $y2 + $band }]]]
      } else {
        set bands [list [list [expr { $x1 - $band }] $y1 $x1 $y2] \
                        [list $x2 $y1 [expr { $x2 + $band }] $y2]]
      }
      foreach box $bands {
        if { [dict exists $existing $box] } {
          continue
        }
        dict set existing $box 1
        odb::dbObstruction_create $block $layer {*}$box
        incr added
      }
    }
  }
}
puts "TopMetal2 keep-away: $added bands added beside $lines supply lines wider than 5 um"
