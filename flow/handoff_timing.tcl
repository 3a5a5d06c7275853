# ---------------------------------------------------------------------------
# handoff_timing.tcl  Hand-off views timed flat in OpenSTA
# ---------------------------------------------------------------------------

set out     $::env(IRB_HANDOFF_DIR)
set work    $::env(IRB_HANDOFF_WORK)
set corner  $::env(IRB_HANDOFF_CORNER)
set kind    $::env(IRB_HANDOFF_CHECK)
set results [open $::env(IRB_HANDOFF_RESULTS) w]

proc ns { seconds } {
  format %.6f [expr { $seconds * 1e9 }]
}

proc emit { args } {
  global results
  puts $results [join $args "\t"]
}

# Views
foreach lib [split [string trim [read [open $work/liberty_$corner.txt]]] "\n"] {
  read_liberty $lib
}
read_verilog $out/irb_chip.v
link_design irb_chip
read_spef $out/irb_chip_$corner.spef

# ===========================================================================
# Mode timing
# ===========================================================================
# The mode's written SDC, as an integrator reads it
if { $kind == "mode" } {
  set mode $::env(IRB_HANDOFF_MODE)
  read_sdc $out/irb_chip_$mode.sdc
  # worst_slack gives ns, the path queries below seconds
  emit slack $mode $corner setup [format %.6f [sta::worst_slack -max]]
  emit slack $mode $corner hold  [format %.6f [sta::worst_slack -min]]
}

# ===========================================================================
# Port timing against the model
# ===========================================================================
# The model's constraints (no driving cells, no source latency), as the
# model was written, with the derates in force
if { $kind == "model" } {
  read_sdc $work/$::env(IRB_HANDOFF_MODEL)_model.sdc
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Input checks
  source [file join [file dirname [info script]] input_margins.tcl]
  set inputs [data_inputs]
  foreach row [input_margins $inputs] {
    emit check {*}$row
  }

  # Clock to output
  # Each output is loaded in turn with the model's load points, and the
  # latest arrival after the launching edge is taken for each edge of data.
  # Exceptions to the port are removed first, because the set_max_delay
  # -ignore_clock_latency on spi_miso would leave the launching clock's
  # latency out of the arrival, while the model's arc holds it.
  set loads [split [string trim $::env(IRB_HANDOFF_LOADS)] ","]
  foreach port [all_outputs] {
    unset_path_exceptions -to $port
    foreach clock [all_clocks] {
      set fall_time [lindex [$clock waveform] 1]
      foreach launch {rise fall} launch_time [list 0.0 $fall_time] {
        foreach load $loads {
          set_load $load $port
          foreach data_edge {rise fall} {
            set ends [sta::find_timing_paths -path_delay max -${launch}_from $clock \
                        -${data_edge}_to $port -unconstrained \
                        -group_path_count 1 -endpoint_path_count 1]
            if { [llength $ends] == 0 } {
              continue
            }
            set arrival [[lindex $ends 0] data_arrival_time]
            emit output [get_full_name $port] [get_name $clock] $launch $data_edge $load \
              [ns [expr { $arrival - $launch_time }]]
          }
        }
      }
    }
  }
}

close $results
puts "handoff_timing: $kind $corner done"
