# ---------------------------------------------------------------------------
# check_placed.tcl  Constraint, macro and supply checks after placement
# ---------------------------------------------------------------------------

source $::env(IRB_FLOW)/flow_vars.tcl
read_flow_vars $::env(IRB_VARS) {DESIGN_NAME SLOW_LIB_FILES}
set odb_file $::env(IRB_CHECK_ODB)
set sdc_file $::env(IRB_CHECK_SDC)
set layout [expr {[info exists ::env(IRB_CHECK_LAYOUT)] && $::env(IRB_CHECK_LAYOUT)}]
set before_scan [expr {[info exists ::env(IRB_CHECK_BEFORE_SCAN)] && $::env(IRB_CHECK_BEFORE_SCAN)}]
set failures {}

proc fail { message } {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

read_db $odb_file
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Every warning the reader prints is caught, so that a name that matches
# nothing fails the check instead of dropping its constraint.
utl::teeStringBegin
read_sdc $sdc_file
set read_log [utl::teeStringEnd]
foreach line [split $read_log "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail "[file tail $sdc_file]: $line"
  }
}

# Cells whose arcs the constraints disable by name
utl::teeStringBegin
report_disabled_edges
set disabled_log [utl::teeStringEnd]
set disabled_cells {}
foreach line [split $disabled_log "\n"] {
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+constraint} $line -> cell] } {
    lappend disabled_cells $cell
  }
}

proc driver_cell { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return ""
  }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      return [[$other getInst] getName]
    }
  }
  return ""
}

# A spare flop of flow/spare_cells.tcl is left unclocked, with its clock
# pin on a tie-low cell of its own group
proc tied_spare_clock { name } {
  if { ![regexp {^(spare_\d+_)flop_\d+/CLK$} $name -> group] } {
    return 0
  }
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    return 0
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if { $net eq "NULL" || [llength [$net getBTerms]] } {
    return 0
  }
  set drivers {}
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      lappend drivers [$other getInst]
    }
  }
  set driver [lindex $drivers 0]
  return [expr { [llength $drivers] == 1 && [string match ${group}tie_lo_* [$driver getName]]
                 && [[$driver getMaster] getName] eq "sg13g2_tielo" }]
}

# A forwarded clock's port is its clock's source, not an endpoint. Scan
# inputs that nothing drives wait for the chain stitcher.
set sources {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend sources [get_full_name $pin]
  }
}
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
set setup_log [utl::teeStringEnd]
set unstitched 0
set chain_heads 0
set spare_clocks 0
set heading ""
foreach line [split $setup_log "\n"] {
  if { [regexp {^Warning: (.*)$} $line -> heading] } {
    continue
  }
  set name [string trim $line]
  if { $name eq "" || $name in $sources } {
    continue
  }
  if { [regexp {/(SCD|SCE)$} $name] } {
    set pin [get_pins -quiet [string map {[ \[ ] \]} $name]]
    if { [llength $pin] == 1 && [[sta::sta_to_db_pin $pin] getNet] eq "NULL" } {
      incr unstitched
      continue
    }

    # A chain head's scan data pin, whose scan-in buffer the mode disables
    if { [llength $pin] == 1 && [regexp {/SCD$} $name] } {
      set driver [driver_cell [sta::sta_to_db_pin $pin]]
      if { [string match {u_core.u_testctl.u_scan_in_buf_*} $driver] && $driver in $disabled_cells } {
        incr chain_heads
        continue
      }
    }
  }
  if { [tied_spare_clock $name] } {
    incr spare_clocks
    continue
  }
  fail "[file tail $sdc_file]: $heading $name"
}
if { $spare_clocks } {
  puts "[file tail $sdc_file]: $spare_clocks spare flop clock pins tied low"
}
if { $chain_heads } {
  puts "[file tail $sdc_file]: $chain_heads chain heads behind disabled scan-in buffers"
}
if { $unstitched } {
  if { $before_scan } {
    puts "[file tail $sdc_file]: $unstitched scan pins not stitched yet"
  } else {
    fail "[file tail $sdc_file]: $unstitched scan pins not stitched yet"
  }
}
puts "[file tail $sdc_file]: constraints read and checked"

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
if { $layout } {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend macros [list $name $rect]
    if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
      fail "$name is [$inst getPlacementStatus], not fixed"
    }
    if { [$inst getOrient] ni {R0 MX} } {
      fail "$name is turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if { $x % 5 || $y % 5 } {
      fail "$name at ($x, $y) is off the manufacturing grid"
    }
    if { [lindex $rect 0] < [$core xMin] || [lindex $rect 1] < [$core yMin]
         || [lindex $rect 2] > [$core xMax] || [lindex $rect 3] > [$core yMax] } {
      fail "$name lies outside the core"
    }
  }
  if { [llength $macros] != 10 } {
    fail "found [llength $macros] macros, expected 10"
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    lassign [lindex $macros $i] name_a rect_a
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      lassign [lindex $macros $j] name_b rect_b
      if { [lindex $rect_a 0] < [lindex $rect_b 2] && [lindex $rect_b 0] < [lindex $rect_a 2]
           && [lindex $rect_a 1] < [lindex $rect_b 3] && [lindex $rect_b 1] < [lindex $rect_a 3] } {
        fail "$name_a overlaps $name_b"
      }
    }
  }
  puts "macros: [llength $macros] checked"

  # -------------------------------------------------------------------------
  # Supplies
  # -------------------------------------------------------------------------
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if { $type in {POWER GROUND} && [$pin getNet] eq "NULL" } {
        incr open_pins
        if { $open_pins <= 20 } {
          fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if { $open_pins > 20 } {
    fail "[expr { $open_pins - 20 }] more supply pins are unconnected"
  }
  # Cells of a global placement are not on their rows yet, so only the grid,
  # macros and pads are traced there.
  set grid_args {}
  if { [info exists ::env(IRB_CHECK_GLOBAL)] && $::env(IRB_CHECK_GLOBAL) } {
    set grid_args -floorplanning
  }
  foreach net {VDD VSS} {
    utl::teeStringBegin
    set status [catch { check_power_grid -net $net {*}$grid_args } message]
    set grid_log [utl::teeStringEnd]
    if { $status || [regexp {WARNING|ERROR} $grid_log] } {
      fail "grid $net: [string trim $grid_log] $message"
    }
  }
  puts "supplies: supply pins and the VDD and VSS grids checked"

  # -------------------------------------------------------------------------
  # TopMetal2 wide-line spacing (TM2.bR)
  # -------------------------------------------------------------------------
  # A line wider than 5 um needs 5 um to a neighbour beside it for over 50 um.
  set layer [[ord::get_db_tech] findLayer TopMetal2]
  set lines {}
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { ![$wire isVia] && [$wire getTechLayer] eq $layer } {
          lappend lines [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
    }
  }
  set wide [expr { 5 * $dbu }]
  set run [expr { 50 * $dbu }]
  set close 0
  for { set i 0 } { $i < [llength $lines] } { incr i } {
    lassign [lindex $lines $i] ax1 ay1 ax2 ay2
    set a_wide [expr { min($ax2 - $ax1, $ay2 - $ay1) > $wide }]
    for { set j [expr { $i + 1 }] } { $j < [llength $lines] } { incr j } {
      lassign [lindex $lines $j] bx1 by1 bx2 by2
      if { !$a_wide && min($bx2 - $bx1, $by2 - $by1) <= $wide } {
        continue
      }
      set overlap_x [expr { min($ax2, $bx2) - max($ax1, $bx1) }]
      set overlap_y [expr { min($ay2, $by2) - max($ay1, $by1) }]
      if { $overlap_x > $run && $overlap_y < 0 && -$overlap_y < $wide } {
        incr close
      } elseif { $overlap_y > $run && $overlap_x < 0 && -$overlap_x < $wide } {
        incr close
      }
    }
  }
  if { $close } {
    fail "$close pairs of TopMetal2 supply lines closer than 5 um beside a wide line"
  }
  puts "TopMetal2: [llength $lines] supply lines checked for 5 um spacing"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------
if { [llength $failures] } {
  puts "CHECK FAIL [file tail $sdc_file]: [llength $failures] problems"
  exit 1
}
puts "CHECK PASS [file tail $sdc_file]"
