# ---------------------------------------------------------------------------
# shift_hold.tcl  Delay cells for scan shift hold between domains
# ---------------------------------------------------------------------------

# In shift mode the three clocks run as one at 25 MHz, so paths between
# domains get hold checks that the flow's crossing exceptions leave out.
# Their misses are read in one session a corner from a copy of the
# database, and delay cells go ahead of each endpoint for the worse corner.
# One sg13g2_dlygate4sd3_1 adds about 0.6 ns at the slow corner and 0.24 ns
# at the fast one. An endpoint whose functional setup slack can't take the
# cells is left and reported.
set shift_margin 0.05
set shift_cell sg13g2_dlygate4sd3_1
set shift_delay [dict create slow 0.6 fast 0.24]
set shift_odb $::env(RESULTS_DIR)/shift_hold_[pid].odb
set shift_spef [expr {[info exists ::irb_shift_spef] ? $::irb_shift_spef : ""}]
write_db $shift_odb

# Misses by corner
# With extracted parasitics the report session must read them onto the
# netlist that they were extracted from, so its output is checked for
# names that no longer resolve.
source $::env(IRB_FLOW)/stale_parasitics.tcl
set shift_count [dict create]
set shift_slack [dict create]
dict for {corner delay} $shift_delay {
  set report $::env(REPORTS_DIR)/shift_hold_${::irb_shift_stage}_$corner.txt
  set status [catch {exec env IRB_CORNER=$corner IRB_SHIFT_ODB=$shift_odb IRB_SHIFT_SPEF=$shift_spef \
                       IRB_SHIFT_MARGIN=$shift_margin IRB_SHIFT_REPORT=$report \
                       openroad -exit -no_init -threads 1 $::env(IRB_FLOW)/shift_hold_report.tcl 2>@1} output]
  puts $output
  if { $status } {
    file delete $shift_odb
    error "Shift hold report at the $corner corner failed"
  }
  if { $shift_spef ne "" } {
    stop_on_stale_parasitics "Shift hold at the $corner corner" $output
  }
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
    if { ![dict exists $shift_slack $endpoint] || [dict get $shift_slack $endpoint] > $slack } {
      dict set shift_slack $endpoint $slack
    }
  }
  close $source
}
file delete $shift_odb

# Delay chains
# A miss at SCD is on the scan-in branch, whose cells cost no functional
# setup. A miss at a functional input (D) lies on a path that func mode
# uses too, so it gets cells only when shift hold is below zero there, and
# only where func setup can take them. Below the margin but not below zero
# it is left, since the cells would slow a functional path for margin alone.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chained 0
set cells_scan 0
set cells_functional 0
set listing [open $::env(REPORTS_DIR)/shift_hold_${::irb_shift_stage}_cells.txt w]
puts $listing [format "%-64s %-5s %6s %5s  %s" endpoint pin slack cells action]
dict for {endpoint count} $shift_count {
  set slack [dict get $shift_slack $endpoint]
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    puts $listing [format "%-64s %-5s %6.3f %5d  %s" $endpoint port $slack 0 "left to the port budget"]
    continue
  }
  set pin_name [get_property $pin lib_pin_name]
  if { $pin_name ne "SCD" && $slack >= 0 } {
    puts $listing [format "%-64s %-5s %6.3f %5d  %s" $endpoint $pin_name $slack 0 \
                     "left: functional input, within the margin"]
    continue
  }
  set setup_slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay max] {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  if { $setup_slack < [expr {$count * [dict get $shift_delay slow] + $shift_margin}] } {
    puts $listing [format "%-64s %-5s %6.3f %5d  %s" $endpoint $pin_name $slack 0 \
                     "left: setup slack $setup_slack ns"]
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]
  incr chained
  for {set stage 1} {$stage <= $count} {incr stage} {
    insert_buffer -buffer_cell $shift_cell -load_pins $pin -location $location \
      -buffer_name shift_hold_${::irb_shift_stage}_${chained}_ \
      -net_name shift_hold_${::irb_shift_stage}_${chained}_net
  }
  if { $pin_name eq "SCD" } {
    incr cells_scan $count
    set action "scan-in branch"
  } else {
    incr cells_functional $count
    if { [llength [find_timing_paths -to $pin -path_delay min]] == 0 } {
      set action "functional input of a crossing whose hold func mode leaves out"
    } else {
      set action "functional path that func mode times for hold too"
    }
  }
  puts $listing [format "%-64s %-5s %6.3f %5d  %s" $endpoint $pin_name $slack $count $action]
}
close $listing
puts "Shift hold endpoints given delay cells: $chained of [dict size $shift_count]"
puts "Shift hold delay cells: $cells_scan on SCD, $cells_functional on functional inputs"
