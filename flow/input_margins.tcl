# ---------------------------------------------------------------------------
# input_margins.tcl  Setup and hold margins of the chip's inputs
# ---------------------------------------------------------------------------

# Inputs other than clock sources
proc data_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if { [get_full_name $port] ni $clock_ports } {
      lappend inputs $port
    }
  }
  return $inputs
}

# Margins in the form of a timing model's check arcs: the data delay from
# the port, less the capture clock's latency, plus the library check, the
# worst over the registers reached. Each clock launches the inputs in turn
# from 0 and only its own captures are kept, since the worst path to an
# endpoint would otherwise be a crossing that hides the rest. Returns rows
# of port, clock, capture edge (^ or v), check, data edge and value in ns.
proc input_margins { inputs } {
  set rows {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock $inputs
    foreach port $inputs {
      foreach data_edge {rise fall} {
        foreach check {setup hold} path_delay {max min} {
          set worst [dict create]
          foreach end [sta::find_timing_paths -path_delay $path_delay -${data_edge}_from $port \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set clock_edge [$end target_clk_edge]
            if { $clock_edge == "NULL" || [$clock_edge clock] != $clock
                 || [sta::get_property $end startpoint_clock] != $clock } {
              continue
            }
            set delay [expr { [$end data_arrival_time] - [$end target_clk_delay] }]
            if { $check == "setup" } {
              set value [expr { $delay + [$end margin] }]
            } else {
              set value [expr { [$end margin] - $delay }]
            }
            set edge [$clock_edge transition]
            if { ![dict exists $worst $edge] || $value > [dict get $worst $edge] } {
              dict set worst $edge $value
            }
          }
          dict for {edge value} $worst {
            lappend rows [list [get_full_name $port] [get_name $clock] $edge $check $data_edge \
                            [format %.6f [expr { $value * 1e9 }]]]
          }
        }
      }
    }
    unset_input_delay -clock $clock $inputs
  }
  return $rows
}
