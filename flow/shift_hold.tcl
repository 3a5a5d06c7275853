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

set shift_count [dict create]
dict for {corner delay} $shift_delay {
  set report $::env(REPORTS_DIR)/shift_hold_${::irb_shift_stage}_$corner.txt
  exec env IRB_CORNER=$corner IRB_SHIFT_ODB=$shift_odb IRB_SHIFT_SPEF=$shift_spef \
    IRB_SHIFT_MARGIN=$shift_margin IRB_SHIFT_REPORT=$report \
    openroad -exit -no_init -threads 1 $::env(IRB_FLOW)/shift_hold_report.tcl >@ stdout 2>@ stderr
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
file delete $shift_odb

# Delay chains
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chained 0
dict for {endpoint count} $shift_count {
  set pin [get_pins -quiet $endpoint]
  if { $pin eq "" } {
    puts "Shift hold at $endpoint: a port, left to its budget"
    continue
  }
  set setup_slack 1e9
  foreach path [find_timing_paths -to $pin -path_delay max] {
    set setup_slack [expr {min($setup_slack, [get_property $path slack])}]
  }
  if { $setup_slack < [expr {$count * [dict get $shift_delay slow] + $shift_margin}] } {
    puts "Shift hold at $endpoint: $count delay cells would break setup ($setup_slack ns), left"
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
  puts "Shift hold at $endpoint: $count delay cells"
}
puts "Shift hold endpoints given delay cells: $chained of [dict size $shift_count]"
