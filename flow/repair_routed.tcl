# ---------------------------------------------------------------------------
# repair_routed.tcl  Timing repair on the detailed routes
# ---------------------------------------------------------------------------

# Parasitics
# The routed database is extracted in a separate session, and the repair
# reads the result for both corners.
set spef $::env(OBJECTS_DIR)/5_2_route.spef
set extract_threads $::env(NUM_CORES)
exec env IRB_EXTRACT_ODB=$::env(RESULTS_DIR)/5_2_route.odb IRB_EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $extract_threads $::env(IRB_FLOW)/extract_routed.tcl \
  >@ stdout 2>@ stderr
read_spef $spef
set_propagated_clock [all_clocks]

puts "Before the repair on the detailed routes"
report_worst_slack -max
report_worst_slack -min
report_tns

# State before the repair
set block [ord::get_db_block]
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Setup and hold at both corners
# The video outputs stay out of the hold repair for the same reason as
# after the clock tree. The scan buffers are released for the hold repair.
global_route -start_incremental
repair_timing_helper -setup
set video_out [get_ports {vout_data[*] vout_sos vout_valid}]
set test_cells [get_cells u_core.u_testctl.u_scan_*_buf_*]
set_false_path -hold -to $video_out
unset_dont_touch $test_cells
repair_timing_helper -hold
set_dont_touch $test_cells
unset_path_exceptions -hold -to $video_out

# Scan shift hold
# In shift mode the three clocks run as one at 25 MHz, so paths between
# domains get hold checks that the flow's crossing exceptions leave out.
# Their deficits are read one corner a session, and delay cells ahead of
# each endpoint cover the worse corner. One sg13g2_dlygate4sd3_1 adds about
# 0.6 ns at the slow corner and 0.24 ns at the fast one.
set shift_margin 0.05
set shift_cell sg13g2_dlygate4sd3_1
set shift_delay [dict create slow 0.6 fast 0.24]
set shift_count [dict create]
dict for {corner delay} $shift_delay {
  set report $::env(REPORTS_DIR)/shift_hold_$corner.txt
  exec env IRB_CORNER=$corner IRB_SHIFT_ODB=$::env(RESULTS_DIR)/5_2_route.odb \
    IRB_SHIFT_SPEF=$spef IRB_SHIFT_MARGIN=$shift_margin IRB_SHIFT_REPORT=$report \
    openroad -exit -no_init -threads 1 $::env(IRB_FLOW)/shift_hold.tcl >@ stdout 2>@ stderr
  set source [open $report]
  foreach line [split [read $source] "\n"] {
    if { [llength $line] != 2 } {
      continue
    }
    lassign $line endpoint slack
    set count [expr {int(ceil(($shift_margin - $slack) / $delay))}]
    if { ![dict exists $shift_count $endpoint] || [dict get $shift_count $endpoint] < $count } {
      dict set shift_count $endpoint $count
    }
  }
  close $source
}
set chain 0
dict for {endpoint count} $shift_count {
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    puts "Shift hold at $endpoint is left to the port budget"
    continue
  }
  set micron [$block getDbUnitsPerMicron]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr chain
  for {set stage 1} {$stage <= $count} {incr stage} {
    insert_buffer -buffer_cell $shift_cell -load_pins $pin -location $location \
      -buffer_name shift_hold_${chain}_ -net_name shift_hold_${chain}_net
  }
  puts "Shift hold at $endpoint: $count delay cells"
}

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
# router connects it again to the cell's new pins.
set changed_nets [dict create]
foreach inst $changed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [dict values $changed_nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Nets at the router's last markers
# The markers left by detailed routing sit where double-spaced clock nets
# meet crowded Metal2 pin access. Those nets lose their wires, and clock
# nets their non-default rule, so that both routers take them again. A
# pin is reconnected to mark the net for the incremental global route.
set marker_nets [dict create]
set drc_report [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc_report] "\n"] {
  if { [regexp {srcs:(.*)} $line -> sources] } {
    foreach source $sources {
      if { [regexp {^net:(.+)$} $source -> name] } {
        set net [$block findNet $name]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set marker_nets $name $net
        }
      }
    }
  }
}
close $drc_report
unset_dont_touch $test_cells
foreach net [dict values $marker_nets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
  set iterm [lindex [$net getITerms] 0]
  if { $iterm ne "" } {
    $iterm disconnect
    $iterm connect $net
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
set_dont_touch $test_cells
puts "Nets at router markers rerouted: [dict size $marker_nets]"

puts "Nets rerouted: [dict size $changed_nets]"
global_route -end_incremental

source $::env(IRB_FLOW)/connect_supplies.tcl
detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1

# Antennas on the new routes
if { [check_antennas] } {
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
  detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
source $::env(IRB_FLOW)/connect_supplies.tcl
