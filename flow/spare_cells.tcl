# ---------------------------------------------------------------------------
# spare_cells.tcl  Spare cell groups for metal-only changes
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc spare_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master eq "NULL" } {
    error "spare_cells: no master $name in the libraries"
  }
  return $master
}

proc spare_um { value } {
  return [format %.2f [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]]
}

if { [llength [$block getInsts]] == 0 } {
  error "spare_cells: the block holds no instance"
}
foreach inst [$block getInsts] {
  if { [string match spare_* [$inst getName]] } {
    error "spare_cells: spare cells are placed already ([$inst getName])"
  }
}

# ---------------------------------------------------------------------------
# Group contents
# ---------------------------------------------------------------------------
# A group takes two adjacent rows, the flops in the lower one and the gates
# in the upper one. The gates are of drive 1, which adds the least load to
# a net that a change taps. The buffer and the second inverter are of drive
# 4, so that a change can drive the longer wire to a group some way off.
#
# The spare flops stay off the scan chains: a tied flop needs no shift
# test, and the eight chains keep the lengths that the stitcher gave them.
set spare_rows {
  {
    {flop     sg13g2_sdfrbpq_1 2}
  }
  {
    {inverter sg13g2_inv_1     1}
    {inverter sg13g2_inv_4     1}
    {nand2    sg13g2_nand2_1   2}
    {nor2     sg13g2_nor2_1    2}
    {aoi21    sg13g2_a21oi_1   1}
    {oai21    sg13g2_o21ai_1   1}
    {mux2     sg13g2_mux2_1    1}
    {xor2     sg13g2_xor2_1    1}
    {buffer   sg13g2_buf_4     1}
  }
}

# Every input is tied low, so each flop is held in reset at 0 with its
# clock, data and scan pins low. The NAND2 B inputs are tied high instead,
# which leaves each group a logic 1 that a change can take over, for
# instance for the RESET_B of a spare flop put to use.
set tie_high_pins {nand2/B}
set tie_fanout    8
set spare_fraction 0.01

# Layout of one group: each row's cells from west to east, a tie cell ahead
# of the pins that it holds. An entry is {name master {pin net ...}}. A tie
# net takes its cell's name with _net added, since a Verilog netlist can't
# give a net and an instance the same name.
set tie_masters [dict create lo [spare_master sg13g2_tielo] hi [spare_master sg13g2_tiehi]]
set tie_pins    [dict create lo L_LO hi L_HI]
set layout {}
set ties [dict create lo -1 hi -1]
set loads [dict create lo $tie_fanout hi $tie_fanout]
set logic_names {}
foreach row $spare_rows {
  set cells {}
  set counts [dict create]
  foreach entry $row {
    lassign $entry type master_name count
    set master [spare_master $master_name]
    for { set k 0 } { $k < $count } { incr k } {
      set index [expr { [dict exists $counts $type] ? [dict get $counts $type] : 0 }]
      dict set counts $type [expr { $index + 1 }]
      set name ${type}_$index
      set pins {}
      foreach mterm [$master getMTerms] {
        if { [$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} } {
          lappend pins [$mterm getName]
        }
      }
      set connections {}
      foreach pin [lsort $pins] {
        set level [expr { "$type/$pin" in $tie_high_pins ? "hi" : "lo" }]
        if { [dict get $loads $level] >= $tie_fanout } {
          dict incr ties $level
          dict set loads $level 0
          set tie tie_${level}_[dict get $ties $level]
          lappend cells [list $tie [[dict get $tie_masters $level] getName] \
                           [list [dict get $tie_pins $level] ${tie}_net]]
          lappend logic_names $tie
        }
        dict incr loads $level
        lappend connections $pin tie_${level}_[dict get $ties $level]_net
      }
      lappend cells [list $name $master_name $connections]
      if { $type ne "flop" } {
        lappend logic_names $name
      }
    }
  }
  lappend layout $cells

  # Ties serve the row they sit in
  dict set loads lo $tie_fanout
  dict set loads hi $tie_fanout
}

set group_width 0
set group_area  0.0
foreach row $layout {
  set width 0
  foreach cell $row {
    set master [spare_master [lindex $cell 1]]
    incr width [$master getWidth]
    set group_area [expr { $group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  }
  set group_width [expr { max($group_width, $width) }]
}

# ---------------------------------------------------------------------------
# Group count
# ---------------------------------------------------------------------------
# Logic cells: the standard cells less taps and fill, without pads, macros
# and covers
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isCore] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER} } {
    continue
  }
  set logic_area [expr { $logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}
set group_count [expr { max(1, round($spare_fraction * $logic_area / $group_area)) }]

# ---------------------------------------------------------------------------
# Obstacles
# ---------------------------------------------------------------------------
# Hard and soft placement blockages (macro halos, the keep-out, channels
# between macros), obstructions, and every fixed instance. The place stage
# drops MACRO_PLACE_HALO, so its value of 10 um stands in unless it is set.
set halo [expr { [info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : {10 10} }]
set halo_x [expr { round([lindex $halo 0] * $dbu) }]
set halo_y [expr { round([lindex $halo end] * $dbu) }]
set obstacles {}
set blockage_count 0
set obstruction_count 0
set macro_count 0
set fixed_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockage_count
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr obstruction_count
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend obstacles [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
                         [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
    incr macro_count
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr fixed_count
  }
}

# ---------------------------------------------------------------------------
# Free slots
# ---------------------------------------------------------------------------
# A slot is a stretch of two adjacent rows: {y top west east origin site
# lower_orient upper_orient}. Slots keep 10 um from row ends, obstacles and
# other groups, so that the legalizer can move the logic cells that global
# placement left on a group to either side.
set margin [expr { round(10.0 * $dbu) }]

proc spare_cut { slots box margin } {
  lassign $box x1 y1 x2 y2
  set kept {}
  foreach slot $slots {
    lassign $slot y top west east
    if { $y2 <= $y || $y1 >= $top || $x2 + $margin <= $west || $x1 - $margin >= $east } {
      lappend kept $slot
      continue
    }
    if { $x1 - $margin > $west } {
      lappend kept [lreplace $slot 3 3 [expr { $x1 - $margin }]]
    }
    if { $x2 + $margin < $east } {
      lappend kept [lreplace $slot 2 2 [expr { $x2 + $margin }]]
    }
  }
  return $kept
}

set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set box [$row getBBox]
  set site [$row getSite]
  dict lappend rows_at $y [list [$box xMin] [$box xMax] [$row getOrient] [$site getWidth] [$site getHeight]]
}
set slots {}
foreach y [lsort -integer [dict keys $rows_at]] {
  foreach lower [dict get $rows_at $y] {
    lassign $lower west_a east_a orient_a site height
    set upper_y [expr { $y + $height }]
    if { ![dict exists $rows_at $upper_y] } {
      continue
    }
    foreach upper [dict get $rows_at $upper_y] {
      lassign $upper west_b east_b orient_b site_b height_b
      if { $site_b != $site || ($west_b - $west_a) % $site } {
        continue
      }
      set west [expr { max($west_a, $west_b) + $margin }]
      set east [expr { min($east_a, $east_b) - $margin }]
      if { $east - $west >= $group_width } {
        lappend slots [list $y [expr { $upper_y + $height_b }] $west $east $west_a $site $orient_a $orient_b]
      }
    }
  }
}
set row_slots [llength $slots]
foreach box $obstacles {
  set slots [spare_cut $slots $box $margin]
}

# West end of the group nearest to x in a slot, on the site grid, or {}
proc spare_fit { slot width x } {
  lassign $slot y top west east origin site
  set first [expr { $origin + int(ceil(($west - $origin) / double($site))) * $site }]
  set last  [expr { $origin + int(floor(($east - $width - $origin) / double($site))) * $site }]
  if { $last < $first } {
    return {}
  }
  set x [expr { $origin + round(($x - $origin) / double($site)) * $site }]
  return [expr { min(max($x, $first), $last) }]
}

# ---------------------------------------------------------------------------
# Groups per tile
# ---------------------------------------------------------------------------
# The core is cut into 4 x 4 tiles. Each tile with a free slot gets one
# group, and the rest go one by one to the tile furthest below its share
# of the placed cell area. Cells of the association array and the track
# manager count twice in that share, since they hold the densest control
# logic and the claim path, where a metal change is likeliest.
set tiles 4
set core [$block getCoreArea]
set tile_width  [expr { [$core dx] / double($tiles) }]
set tile_height [expr { [$core dy] / double($tiles) }]

proc spare_tile { core tiles tile_width tile_height x y } {
  set column [expr { min($tiles - 1, max(0, int(($x - [$core xMin]) / $tile_width))) }]
  set line   [expr { min($tiles - 1, max(0, int(($y - [$core yMin]) / $tile_height))) }]
  return [expr { $line * $tiles + $column }]
}

set tile_area  [lrepeat [expr { $tiles * $tiles }] 0.0]
set tile_cells [lrepeat [expr { $tiles * $tiles }] {}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$inst getPlacementStatus] ne "PLACED" || ![$master isCore] || [$master isFiller] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [string match u_core.u_assoc.* [$inst getName]] || [string match u_core.u_trk.* [$inst getName]] } {
    set area [expr { 2 * $area }]
  }
  set tile [spare_tile $core $tiles $tile_width $tile_height $x $y]
  lset tile_area $tile [expr { [lindex $tile_area $tile] + $area }]
  set cells [lindex $tile_cells $tile]
  lappend cells [list $x $y $area]
  lset tile_cells $tile $cells
}

# Tiles that hold the centre of a group in some slot
set open_tiles {}
set step [expr { max(1, int($tile_width / 4)) }]
foreach slot $slots {
  lassign $slot y top west east
  set centre_y [expr { ($y + $top) / 2 }]
  set from [expr { $west + $group_width / 2 }]
  set to   [expr { $east - $group_width / 2 }]
  for { set x $from } { $x <= $to } { incr x $step } {
    lappend open_tiles [spare_tile $core $tiles $tile_width $tile_height $x $centre_y]
  }
  lappend open_tiles [spare_tile $core $tiles $tile_width $tile_height $to $centre_y]
}
set open_tiles [lsort -integer -unique $open_tiles]
if { [llength $open_tiles] == 0 } {
  error "spare_cells: no slot of [spare_um $group_width] um in two rows is free"
}
if { $group_count < [llength $open_tiles] } {
  puts "Spare cells: $group_count groups raised to [llength $open_tiles], one for each open tile"
  set group_count [llength $open_tiles]
}

set open_area 0.0
foreach tile $open_tiles {
  set open_area [expr { $open_area + [lindex $tile_area $tile] }]
}
set tile_groups [dict create]
foreach tile $open_tiles {
  dict set tile_groups $tile 1
}
for { set given [llength $open_tiles] } { $given < $group_count } { incr given } {
  set best {}
  foreach tile $open_tiles {
    set share [expr { $open_area > 0 ? $group_count * [lindex $tile_area $tile] / $open_area : 0.0 }]
    set need [expr { $share - [dict get $tile_groups $tile] }]
    if { $best eq {} || $need > $most } {
      set best $tile
      set most $need
    }
  }
  dict incr tile_groups $best
}

# Targets within a tile: its cells are cut in two along the longer side at
# the share of area that each part's groups take, down to one group a
# part, and each group aims at its part's centre of area.
proc spare_targets { cells count } {
  if { $count < 1 } {
    return {}
  }
  set total 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    lassign $cell x y area
    set total [expr { $total + $area }]
    set sum_x [expr { $sum_x + $x * $area }]
    set sum_y [expr { $sum_y + $y * $area }]
  }
  if { $count == 1 || [llength $cells] < 2 * $count } {
    return [lrepeat $count [list [expr { round($sum_x / $total) }] [expr { round($sum_y / $total) }]]]
  }
  set xs [lmap cell $cells { lindex $cell 0 }]
  set ys [lmap cell $cells { lindex $cell 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $cells]
  set first_count [expr { $count / 2 }]
  set goal [expr { $total * $first_count / $count }]
  set running 0.0
  set split 0
  foreach cell $sorted {
    if { $running >= $goal } {
      break
    }
    set running [expr { $running + [lindex $cell 2] }]
    incr split
  }
  return [concat [spare_targets [lrange $sorted 0 [expr { $split - 1 }]] $first_count] \
                 [spare_targets [lrange $sorted $split end] [expr { $count - $first_count }]]]
}

set targets {}
foreach tile [lsort -integer [dict keys $tile_groups]] {
  set count [dict get $tile_groups $tile]
  set cells [lindex $tile_cells $tile]
  if { [llength $cells] } {
    set points [spare_targets $cells $count]
  } else {
    set column [expr { $tile % $tiles }]
    set line   [expr { $tile / $tiles }]
    set points [lrepeat $count [list [expr { round([$core xMin] + ($column + 0.5) * $tile_width) }] \
                                  [expr { round([$core yMin] + ($line + 0.5) * $tile_height) }]]]
  }
  foreach point $points {
    lappend targets [list $tile {*}$point]
  }
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# Each group goes to the free slot nearest to its target, and its cells are
# fixed at once so that the later placement, the clock tree, the repairs
# and the fill work around them.
set report_lines {}
set spare_nets {}
set group 0
foreach target $targets {
  lassign $target tile target_x target_y
  set best {}
  foreach slot $slots {
    set x [spare_fit $slot $group_width [expr { $target_x - $group_width / 2 }]]
    if { $x eq {} } {
      continue
    }
    lassign $slot y top
    set distance [expr { abs($x + $group_width / 2 - $target_x) + abs(($y + $top) / 2 - $target_y) }]
    if { $best eq {} || $distance < [lindex $best 0] } {
      set best [list $distance $x $slot]
    }
  }
  if { $best eq {} } {
    error "spare_cells: no free slot left for group $group"
  }
  lassign $best distance x slot
  lassign $slot y top west east origin site lower_orient upper_orient

  # Cells
  set row_y [list $y [expr { $y + ($top - $y) / 2 }]]
  set row_orient [list $lower_orient $upper_orient]
  for { set row 0 } { $row < 2 } { incr row } {
    set cursor $x
    foreach cell [lindex $layout $row] {
      lassign $cell name master_name
      set master [spare_master $master_name]
      set inst [odb::dbInst_create $block $master spare_${group}_$name]
      $inst setOrient [lindex $row_orient $row]
      $inst setLocation $cursor [lindex $row_y $row]
      $inst setPlacementStatus FIRM
      incr cursor [$master getWidth]
    }
  }

  # Tie nets
  foreach row $layout {
    foreach cell $row {
      lassign $cell name master_name connections
      set inst [$block findInst spare_${group}_$name]
      foreach {pin net_name} $connections {
        set net [$block findNet spare_${group}_$net_name]
        if { $net eq "NULL" } {
          set net [odb::dbNet_create $block spare_${group}_$net_name]
          lappend spare_nets spare_${group}_$net_name
        }
        [$inst findITerm $pin] connect $net
      }
    }
  }

  set box [list $x $y [expr { $x + $group_width }] $top]
  set slots [spare_cut $slots $box $margin]
  lappend report_lines [format "%5d %5d %10s %10s %10s" $group $tile [spare_um $x] [spare_um $y] \
                          [spare_um $distance]]
  incr group
}

# ---------------------------------------------------------------------------
# Supplies and dont-touch
# ---------------------------------------------------------------------------
# Supplies are joined before dont-touch is set, since global_connect passes
# over dont-touch cells. The flops stay free of dont-touch, which would
# stop the tree builder (ODB-0370). Nothing in the flow removes a flop.
source $::env(IRB_FLOW)/connect_supplies.tcl

set spare_logic {}
for { set g 0 } { $g < $group } { incr g } {
  foreach name $logic_names {
    lappend spare_logic spare_${g}_$name
  }
}
set_dont_touch [get_cells $spare_logic]
set_dont_touch [get_nets $spare_nets]

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set spare_area [expr { $group * $group_area }]
set summary [list \
  "logic cell area   [format %.0f $logic_area] um2" \
  "groups            $group of [format %.1f $group_area] um2, [spare_um $group_width] um wide in two rows" \
  "spare area        [format %.0f $spare_area] um2, [format %.2f [expr { 100 * $spare_area / $logic_area }]]% of the logic" \
  "obstacles         $blockage_count blockages, $obstruction_count obstructions, $macro_count macros with halo\
 [spare_um $halo_x] um, $fixed_count other fixed cells" \
  "slots             $row_slots row pairs, [llength $open_tiles] of [expr { $tiles * $tiles }] tiles open"]
foreach tile [lsort -integer [dict keys $tile_groups]] {
  lappend summary [format "tile %2d           %d groups, weighted cell area %.0f um2" $tile \
                     [dict get $tile_groups $tile] [lindex $tile_area $tile]]
}
foreach line $summary {
  puts "Spare cells: $line"
}
if { [info exists ::env(REPORTS_DIR)] } {
  set report [open $::env(REPORTS_DIR)/spare_cells.rpt w]
  puts $report [join $summary "\n"]
  puts $report ""
  puts $report [format "%5s %5s %10s %10s %10s" group tile x_um y_um off_um]
  puts $report [join $report_lines "\n"]
  close $report
}
