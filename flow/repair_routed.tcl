# ---------------------------------------------------------------------------
# repair_routed.tcl  Timing ECO on the detailed routes
# ---------------------------------------------------------------------------

# Parasitics
# The routed database is extracted in a session of its own, and the SPEF is
# read back onto that database in another, which stops the round on any
# pin that the SPEF names off its net (flow/stale_parasitics.tcl).
# Estimates from placement come first, so that the nets that the repair
# changes are estimated from their Steiner trees: a session read from the
# routed database has no global routes to build them from (RSZ-0074).
# Their wire capacitance at the slow corner is scaled to what the
# extraction shows against the estimate (flow/wire_scale.tcl).
set spef $::env(OBJECTS_DIR)/eco_round_$::irb_eco_round.spef
exec env IRB_EXTRACT_ODB=$::irb_eco_odb IRB_EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) $::env(IRB_FLOW)/extract_routed.tcl \
  >@ stdout 2>@ stderr
source $::env(IRB_FLOW)/stale_parasitics.tcl
foreach corner {slow fast} {
  check_spef $::irb_eco_odb [file rootname $spef]_$corner.spef $corner
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(IRB_FLOW)/wire_scale.tcl
set estimated_caps [estimated_wire_caps slow]
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $spef]_$corner.spef
}
scale_signal_wire_cap slow $estimated_caps
unset estimated_caps

puts "Before ECO round $::irb_eco_round on the detailed routes"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# State before the repair
# No global routes are kept in this session: the stored guides miss the
# pins of resized cells (GRT-0703), so the nets that the repair changes are
# routed globally afterwards, once their wires are gone.
set block [ord::get_db_block]
source $::env(IRB_FLOW)/eco_state.tcl
set masters_before [eco_masters $block]
set pins_before [eco_pins $block]

# Scan shift hold between domains, on the extracted routes
# It is timed ahead of every change of the round, so that its sessions read
# the SPEF onto the netlist that it was extracted from. The clock slew
# buffers below reach the shift hold timing in the next round's extraction.
set ::irb_shift_stage eco$::irb_eco_round
set ::irb_shift_spef $spef
source $::env(IRB_FLOW)/shift_hold.tcl

# Clock slew on the extracted routes
set ::irb_clock_slew_stage eco$::irb_eco_round
source $::env(IRB_FLOW)/repair_clock_slew.tcl

# Slew, load, setup and hold at both corners
# The margins of the earlier stages are not passed to this one. The
# extracted routes leave little to allow for, so setup and hold keep
# 0.05 ns in hand, and the hold repair may spend setup slack down to zero.
# Buffers are never removed here. Changed nets are judged on placement
# estimates, and a removed buffer hands its load to a small gate whose new
# route may detour: on the closecr layout one nor4_1 then drove 729 um of
# wire to a pin 264 um away, 2.8 ns of setup.
# Strings of rebuffer cells that the setup repair leaves are the one
# exception (flow/rebuffer_strings.tcl): their cells sit close together,
# so the gate ahead of a string takes over a short route.
repair_design_helper
source $::env(IRB_FLOW)/repair_detours.tcl
source $::env(IRB_FLOW)/macro_outputs.tcl
set macro_buffers [buffer_macro_outputs $block $pins_before [sta::find_scene slow] $::env(IRB_DETOUR_BUFFER)]
set ::env(SETUP_SLACK_MARGIN) 0.05
set ::env(HOLD_SLACK_MARGIN) 0.05
set ::env(SKIP_BUFFER_REMOVAL) 1
repair_timing_helper -setup
# Slow gates that the repair can't size, then the repair again
source $::env(IRB_FLOW)/weak_drivers.tcl
if { [buffer_weak_drivers $::env(SETUP_SLACK_MARGIN) 0.5 sg13g2_buf_4] > 0 } {
  repair_timing_helper -setup
}
source $::env(IRB_FLOW)/rebuffer_strings.tcl
remove_rebuffer_strings "sizeup,swap" {}
set ::env(SETUP_SLACK_MARGIN) 0
set video_out [get_ports {vout_data[*] vout_sos vout_valid}]
set test_cells [get_cells u_core.u_testctl.u_scan_*_buf_*]
set_false_path -hold -to $video_out
unset_dont_touch $test_cells
repair_timing_helper -hold
set_dont_touch $test_cells
unset_path_exceptions -hold -to $video_out
# SRAM outputs whose nets the timing repair changed
incr macro_buffers [buffer_macro_outputs $block $pins_before [sta::find_scene slow] $::env(IRB_DETOUR_BUFFER)]
puts "Macro outputs given a buffer: $macro_buffers"

# Placement, routes, antennas and markers of the changes
set ::irb_route_label eco_round_$::irb_eco_round
set ::irb_route_last [expr {$::irb_eco_round > $::env(IRB_ECO_ROUNDS)}]
source $::env(IRB_FLOW)/route_changes.tcl
