# ---------------------------------------------------------------------------
# repair_detours.tcl  Buffers on routed nets left over the slew or load limit
# ---------------------------------------------------------------------------

# The resizer sizes and buffers a net on its Steiner tree, so a routed net
# that detours keeps its extracted load through the repair (_10464_ joins
# pins 310 um apart and carried 0.18 pF and 3.3 ns of slew at the slow
# corner after the ECO of release 1.0). Each signal net with a pin still
# over its slew or load limit gets a buffer halfway between its driver and
# the centroid of its loads. Pad pins and clock nets are left to their own
# budgets and repairs.
set detour_report $::env(REPORTS_DIR)/eco_round_${::irb_eco_round}_limits.rpt
sta::redirect_file_begin $detour_report
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end

set detour_nets [dict create]
set limits_file [open $detour_report]
foreach line [split [read $limits_file] "\n"] {
  if { ![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin_name] } {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if { $pin eq "" } {
    continue
  }
  set cell [get_cells -of_objects $pin]
  if { [[[sta::sta_to_db_inst $cell] getMaster] isPad] } {
    continue
  }
  set net [get_nets -of_objects $pin]
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] } {
    continue
  }
  dict set detour_nets [get_full_name $net] $net
}
close $limits_file

# Loads within 10% of their limit
# A net's extracted load moves when its neighbours are routed again: one
# net of the clean-checkout build of variant chip read 298.9 fF against its
# 300 fF limit before the last ECO round and 310.1 fF in sign-off, on the
# same wire. Signal nets loaded above nine tenths of their driver's limit
# at the slow corner are buffered as well. The kit's smallest output limit
# is 0.3 pF, so nets below nine tenths of it are passed over unread.
proc read_load_check { check } {
  if { ![regexp {max capacitance\s+([0-9.]+)} $check -> limit] \
       || ![regexp {\ncapacitance\s+([0-9.]+)} $check -> load] } {
    error "Load check not read: $check"
  }
  return [list $load $limit]
}
set_cmd_units -capacitance fF
set detour_scene [sta::find_scene slow]
set detour_margin 0.9
foreach net [get_nets *] {
  if { [$net capacitance $detour_scene max] < $detour_margin * 0.3e-12 } {
    continue
  }
  set db_net [sta::sta_to_db_net $net]
  if { [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] } {
    continue
  }
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if { $driver eq "" || [[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isPad] } {
    continue
  }
  sta::redirect_string_begin
  sta::report_capacitance_checks $net 1 0 1 [list $detour_scene] max
  lassign [read_load_check [sta::redirect_string_end]] load limit
  if { $load > $detour_margin * $limit } {
    puts "Net [get_full_name $net]: $load fF against $limit fF"
    dict set detour_nets [get_full_name $net] $net
  }
}
set_cmd_units -capacitance pF

set detour_block [ord::get_db_block]
set detour_micron [$detour_block getDbUnitsPerMicron]
set detour_buffers 0
dict for {net_name net} $detour_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if { $driver eq "" || [llength $loads] == 0 } {
    continue
  }
  set location [loads_midpoint [sta::sta_to_db_inst [get_cells -of_objects $driver]] $loads $detour_micron]
  incr detour_buffers
  insert_buffer -buffer_cell $::env(IRB_DETOUR_BUFFER) -load_pins $loads -location $location \
    -buffer_name detour_${::irb_eco_round}_${detour_buffers}_ \
    -net_name detour_${::irb_eco_round}_${detour_buffers}_net
  puts "Net $net_name: [llength $loads] loads behind a buffer"
}
puts "Nets over their limits given a buffer: $detour_buffers"
