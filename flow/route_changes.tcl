# ---------------------------------------------------------------------------
# route_changes.tcl  Placement and routes of an ECO's changes
# ---------------------------------------------------------------------------

# Sourced after the edits of an ECO round (flow/repair_routed.tcl) or of
# the leftovers pass (flow/final_leftovers.tcl), in the caller's scope:
# block, masters_before and pins_before hold the state before the edits,
# ::irb_route_label names the reports, and ::irb_route_last is 1 for the
# last routes of the stage, which repair antennas.

# Legalise only new and resized cells
set changed_insts {}
set locked_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq $master } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked_insts $inst
    }
  } else {
    lappend changed_insts $inst
  }
}
detailed_placement
foreach inst $locked_insts {
  $inst setPlacementStatus PLACED
}
check_placement
puts "Cells added or resized: [llength $changed_insts]"

# Routes of the changed nets
# Every net on a new or resized cell loses its wires, so that the detailed
# router connects it again to the cell's new pins, and so does every net
# whose pins changed: removed buffers merge two nets, and swapped pins and
# cloned gates move loads, all on cells that keep their master.
set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net isSpecial] || [dict exists $changed_nets $name] } {
    continue
  }
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net] } {
    dict set changed_nets $name $net
  }
}
foreach net [dict values $changed_nets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "Nets rerouted: [dict size $changed_nets]"

# Global routes of the nets without wires
# The layer settings also close the keep-out on the top signal layers of a
# layout routed before they were closed.
source $::env(IRB_FLOW)/route_layers.tcl
global_route -allow_congestion -congestion_iterations 30 -critical_nets_percentage 30 -verbose
source $::env(IRB_FLOW)/connect_supplies.tcl

set route_args [list -output_drc $::env(REPORTS_DIR)/${::irb_route_label}_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Antennas on the new routes
# Only the last routes of the density fill stage repair them (those of
# its round, then those of flow/final_leftovers.tcl),
# since an earlier round's routes are partly routed again after it. A
# round on a detailed route takes one iteration of the repair (GRT-0121),
# and the reroute after it can leave a net of its own over the ratio. Two
# rounds insert diodes, and two more raise the gate area on the pins still
# over their ratio (flow/eco_leftovers.tcl), since diodes leave the
# router's cumulative ratio where it was. What is left then is in the
# report and stops sign-off's antenna check.
source $::env(IRB_FLOW)/eco_leftovers.tcl
if { $::irb_route_last } {
  set antenna_rounds 0
  set antenna_report $::env(REPORTS_DIR)/eco_antennas.log
  while { [check_antennas] && $antenna_rounds < 4 } {
    incr antenna_rounds
    if { $antenna_rounds <= 2 } {
      puts "Antenna round $antenna_rounds: diodes"
      repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 30
    } else {
      puts "Antenna round $antenna_rounds: gate area"
      check_antennas -report_file $antenna_report
      set raised [raise_antenna_gate_area $antenna_report \
                    {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}]
      puts "Cells changed for gate area: $raised"
      if { $raised == 0 } {
        break
      }
      source $::env(IRB_FLOW)/connect_supplies.tcl
      global_route -allow_congestion -congestion_iterations 30 -verbose
    }
    detailed_route {*}$route_args
  }
  check_antennas -report_file $antenna_report
  puts "Antenna rounds after the ECO: $antenna_rounds"
  source $::env(IRB_FLOW)/connect_supplies.tcl
}

# Markers left by the router
# A few markers can outlast every pass of the router in one crowded spot.
# Only markers that the database carries count (flow/eco_leftovers.tcl):
# rerouting for a marker that lies only in the router's view of the
# session changed nothing at it and rerouted its neighbours. The signal
# nets named in the markers that count lose their wires and are routed
# again, from the global route on, twice at most; a marker against a
# supply shape closes its layer round it for that reroute. Markers left
# after that stop the stage, with the database written for the diagnosis.
proc router_markers { report } {
  set markers {}
  set drc_report [open $report]
  set marker {}
  foreach line [split [read $drc_report] "\n"] {
    if { [string match "violation type:*" $line] } {
      if { $marker ne {} } {
        lappend markers $marker
      }
      set marker [list $line]
    } elseif { [string match "*srcs:*" $line] || [string match "*bbox =*" $line] } {
      lappend marker $line
    }
  }
  if { $marker ne {} } {
    lappend markers $marker
  }
  close $drc_report
  return $markers
}

# Check of the whole die
# The router counts violations only where it worked. On the build of
# commit e5f7705 the last detailed route of the final stage ended at 0,
# while a check of the whole database found a TopMetal1 short and spacing
# misses between net20277 and u_core.claim_pri[21] over the record memory,
# which sign-off's routing check failed. The marker rounds take their
# markers from such a check. A marker with one net as its only source is
# reported and left to sign-off: the same check found a Metal2 spacing
# marker of net15760 alone, which sign-off's check, reading the routes back
# from DEF, did not list.
proc database_markers { block report } {
  drt::check_drc -output_file $report -marker_name eco_check
  set category [$block findMarkerCategory eco_check]
  if { $category eq "NULL" } {
    error "No marker category after the check of $report"
  }
  set count [$category getMarkerCount]
  odb::dbMarkerCategory_destroy $category
  set markers [router_markers $report]
  if { [llength $markers] != $count } {
    error "Check of the database: $count markers, [llength $markers] read from $report"
  }
  set between {}
  foreach marker $markers {
    set sources [regexp -all -inline {\S+:\S+} [lindex $marker 1]]
    if { [llength $sources] >= 2 } {
      lappend between $marker
    } else {
      puts "Marker of one source, left to sign-off: [join $marker { }]"
    }
  }
  puts "Check of the database: $count markers, [llength $between] between two sources"
  return $between
}

set check_file $::env(REPORTS_DIR)/${::irb_route_label}_check.rpt
set cleanup_rounds 0
set markers [markers_in_database $block [database_markers $block $check_file]]
while { [llength $markers] > 0 && $cleanup_rounds < 2 } {
  incr cleanup_rounds
  set marker_nets [dict create]
  foreach marker $markers {
    foreach word [split [lindex $marker 1] " \t"] {
      if { [string match "net:*" $word] } {
        set net [$block findNet [string range $word 4 end]]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set marker_nets [$net getName] $net
        }
      }
    }
  }
  puts "Marker round $cleanup_rounds: [llength $markers] markers, [dict size $marker_nets] nets routed again"
  if { [dict size $marker_nets] == 0 } {
    break
  }
  foreach net [dict values $marker_nets] {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set obstructions [marker_obstructions $block $markers]
  global_route -allow_congestion -congestion_iterations 30 -verbose
  detailed_route {*}$route_args
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  source $::env(IRB_FLOW)/connect_supplies.tcl
  set markers [markers_in_database $block [database_markers $block $check_file]]
}
if { [llength $markers] > 0 } {
  write_db $::env(OBJECTS_DIR)/${::irb_route_label}_markers.odb
  error "Detailed routing after the ECO left [llength $markers] markers in the database"
}

# Antennas after the marker rounds
# A marker round's detailed route also reroutes nets beside the markers:
# on the build of commit 32b39fa one such net came back with a TopMetal1
# wire at a delay cell's input, ratio 852 against 200, after the antenna
# rounds had ended at none. The report is written again on the last
# routes, so that it and sign-off's antenna check read the same state.
if { $::irb_route_last && $cleanup_rounds > 0 } {
  set antenna_nets [check_antennas -report_file $antenna_report]
  puts "Antenna nets after the marker rounds: $antenna_nets"
}
