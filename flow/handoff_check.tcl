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

# The other modes are read into modes of their own, only so that their
# names are resolved on the netlist.
foreach mode $modes {
  if { $mode != "func" } {
    read_sdc -mode $mode $out/irb_chip_$mode.sdc
  }
}

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# OpenSTA holds cells of one name in several libraries to the same arcs,
# which the func and shift models are not, so that warning is left out.
suppress_msg 1111
foreach model $::env(IRB_HANDOFF_MODELS) {
  read_liberty $out/$model.lib
  set cell [get_lib_cells -quiet $model/irb_chip]
  if { $cell == "" } {
    fail "$model.lib holds no cell irb_chip"
    continue
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if { [get_lib_pins -quiet $model/irb_chip/$name] == "" } {
      fail "$model.lib has no pin $name"
    }
  }

  set forwarded 0
  foreach arcs [$cell timing_arc_sets] {
    set from [$arcs from]
    set to   [$arcs to]
    if { $from != "NULL" && $to != "NULL" && [$to bus_name] == "vout_clk" } {
      # Only smp_clk's one combinational arc may come from smp_clk
      if { [$from bus_name] == "smp_clk" && [$arcs role] == "combinational" } {
        incr forwarded
      } elseif { [$from bus_name] == "smp_clk" } {
        fail "$model.lib: vout_clk has a [$arcs role] arc from [$from bus_name]"
      }
    }
  }
  if { $forwarded != 1 } {
    fail "$model.lib: $forwarded combinational arcs from smp_clk to vout_clk, expected 1"
  }
}

if { $failed > 0 } {
  puts "handoff_check: FAIL $failed problems"
  exit 1
}
puts "handoff_check: PASS [llength $::env(IRB_HANDOFF_MODELS)] models, netlist, SPEF and [llength $modes] modes"
