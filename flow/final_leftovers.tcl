# ---------------------------------------------------------------------------
# final_leftovers.tcl  Hold and load misses left by the last ECO round
# ---------------------------------------------------------------------------

# Run ahead of the final report (flow/report_leftovers.tcl).
# The last round judges the cells and nets that it changes on placement
# estimates, and nothing reads its routes before sign-off. On the build of
# commit d3591ff a clock slew buffer that the last round put on the leaf
# net of u_core.u_trk.rec_dout[62]_reg delayed that register's clock by
# 0.17 ns at the fast corner once routed: scan shift hold from
# rec_dout[63]_reg read 0.0015 ns in sign-off, and the scan capture
# simulation, on the flow's own extraction, lost a bit in chain 0 there.
# A buffer of the same round on the record memory's A_DOUT[49] stood on
# the far side of the memory, and the output carried 153.4 fF against its
# 64 fF limit (flow/macro_outputs.tcl).
# This pass extracts the last round's routes in a session of its own and
# mends what they show, with the edits that need no parasitics in this
# session:
# - scan shift hold below the margin, by delay cells ahead of each
#   endpoint (flow/shift_hold.tcl, which times all clocks as one and so
#   covers the functional hold checks within each domain as well);
# - pins over their load or slew limit, and macro outputs above nine
#   tenths of their load limit, by a buffer ahead of the loads: beside the
#   pin for a macro output, else halfway between driver and loads.
# The changes are then placed and routed as a round's (flow/route_changes.tcl).
set leftover_odb $::env(OBJECTS_DIR)/eco_final.odb
set leftover_spef $::env(OBJECTS_DIR)/eco_final.spef
write_db $leftover_odb
exec env IRB_EXTRACT_ODB=$leftover_odb IRB_EXTRACT_SPEF=$leftover_spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) $::env(IRB_FLOW)/extract_routed.tcl \
  >@ stdout 2>@ stderr
source $::env(IRB_FLOW)/stale_parasitics.tcl
foreach corner {slow fast} {
  check_spef $leftover_odb [file rootname $leftover_spef]_$corner.spef $corner
}

# State before the edits
source $::env(IRB_FLOW)/eco_state.tcl
source $::env(IRB_FLOW)/macro_outputs.tcl
set block [ord::get_db_block]
set masters_before [eco_masters $block]
set pins_before [eco_pins $block]

# Hold, on the extracted routes
set ::irb_shift_stage final
set ::irb_shift_spef $leftover_spef
source $::env(IRB_FLOW)/shift_hold.tcl

# Loads and slews, on the extracted routes of the slow corner
set load_report $::env(REPORTS_DIR)/eco_final_loads.txt
set status [catch {exec env IRB_CORNER=slow IRB_LOAD_ODB=$leftover_odb \
                     IRB_LOAD_SPEF=[file rootname $leftover_spef]_slow.spef \
                     IRB_LOAD_REPORT=$load_report \
                     openroad -exit -no_init -threads 1 $::env(IRB_FLOW)/load_report.tcl 2>@1} output]
puts $output
if { $status } {
  error "Load report on the extracted routes failed"
}
stop_on_stale_parasitics "Load report" $output
file delete $leftover_odb

set micron [$block getDbUnitsPerMicron]
set load_nets [dict create]
set load_lines 0
set source [open $load_report]
foreach line [split [read $source] "\n"] {
  if { $line eq "" } {
    continue
  }
  if { [llength $line] != 4 } {
    error "Line of $load_report not read: $line"
  }
  incr load_lines
  lassign $line pin_name check value limit
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 } {
    error "Pin $pin_name of $load_report not found"
  }
  if { [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isPad] } {
    puts "Left to the pad budget: $line"
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] } {
    puts "Left to the clock repair: $line"
    continue
  }
  if { [$db_net isDoNotTouch] } {
    puts "Left on a dont-touch net: $line"
    continue
  }
  dict set load_nets [$db_net getName] $db_net
  puts "Over the limit: $line"
}
close $source

set load_buffers 0
dict for {net_name db_net} $load_nets {
  set driver {}
  set loads {}
  foreach iterm [$db_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      set load_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend loads [get_pins $load_name]
    }
  }
  if { $driver eq "" || [llength $loads] == 0 || [llength [$db_net getBTerms]] > 0 } {
    puts "Net $net_name left: no cell driver, no cell load or a port on it"
    continue
  }
  set driver_inst [$driver getInst]
  if { [[$driver_inst getMaster] isBlock] } {
    set location [macro_pin_location [$driver_inst getBBox] [$driver getBBox] $micron]
  } else {
    set location [loads_midpoint $driver_inst $loads $micron]
  }
  incr load_buffers
  insert_buffer -buffer_cell $::env(IRB_DETOUR_BUFFER) -load_pins $loads -location $location \
    -buffer_name leftover_${load_buffers}_ -net_name leftover_${load_buffers}_net
  puts "Net $net_name: [llength $loads] loads behind a buffer at $location"
}
puts "Load report lines: $load_lines; nets given a buffer: $load_buffers"

# Placement and routes of the edits, if any
set leftover_changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName] } {
    incr leftover_changes
  }
}
puts "Leftovers pass: $leftover_changes cells added or resized"
if { $leftover_changes > 0 } {
  set ::irb_route_label eco_final
  set ::irb_route_last 1
  source $::env(IRB_FLOW)/route_changes.tcl
}
