# ---------------------------------------------------------------------------
# handoff_check.tcl  Hand-off views read back in OpenSTA
# ---------------------------------------------------------------------------

set out     $::env(IRB_HANDOFF_DIR)
set corners $::env(IRB_HANDOFF_CORNERS)
set modes   $::env(IRB_HANDOFF_MODES)
set failed  0

proc fail { message } {
  global failed
  puts "handoff_check: FAIL $message"
  incr failed
}

# ---------------------------------------------------------------------------
# Netlist, parasitics and constraints together
# ---------------------------------------------------------------------------
# Every name in the slow SPEF and in each mode's SDC must resolve on the
# written netlist. Unresolved names are reported as warnings, which the
# make target counts.
foreach lib $::env(IRB_HANDOFF_LIBERTY) {
  read_liberty $lib
}
read_verilog $out/irb_chip.v
link_design irb_chip
set slow [lindex $corners 0]
read_spef $out/irb_chip_$slow.spef

read_sdc $out/irb_chip_func.sdc
puts [format "handoff_check: func at %s, setup %.3f ns, hold %.3f ns" $slow \
        [sta::worst_slack -max] [sta::worst_slack -min]]

# The other modes are read into modes of their own after the report, only
# so that their names are resolved on the netlist.
foreach mode $modes {
  if { $mode != "func" } {
    read_sdc -mode $mode $out/irb_chip_$mode.sdc
  }
}

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
foreach corner $corners {
  read_liberty $out/irb_chip_$corner.lib
  set cell [get_lib_cells -quiet irb_chip_$corner/irb_chip]
  if { $cell == "" } {
    fail "irb_chip_$corner.lib holds no cell irb_chip"
    continue
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [get_lib_pins -quiet irb_chip_$corner/irb_chip/$name] == "" } {
      fail "irb_chip_$corner.lib has no pin $name"
    }
  }

  set forwarded 0
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set to   [$arcs to]
    if { $from != "NULL" && $to != "NULL" && [$to bus_name] == "vout_clk" } {
      if { [$from bus_name] == "smp_clk" && [$arcs role] == "combinational" } {
        incr forwarded
      } else {
        fail "irb_chip_$corner.lib: vout_clk has a [$arcs role] arc from [$from bus_name]"
      }
    }
  }
  if { $forwarded != 1 } {
    fail "irb_chip_$corner.lib: $forwarded combinational arcs from smp_clk to vout_clk, expected 1"
  }
}

if { $failed > 0 } {
  puts "handoff_check: FAIL $failed problems"
  exit 1
}
puts "handoff_check: PASS [llength $corners] models, netlist, SPEF and [llength $modes] modes"
