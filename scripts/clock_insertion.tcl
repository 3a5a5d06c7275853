# ---------------------------------------------------------------------------
# clock_insertion.tcl  Clock insertion delay and skew of one mode
# ---------------------------------------------------------------------------
# Run as: IRB_CLOCK_ODB=DB IRB_CLOCK_MODE=MODE IRB_CLOCK_CORNER=CORNER
#         IRB_CLOCK_SPEF=SPEF IRB_CLOCK_TABLE=CSV IRB_CONSTRAINTS=DIR
#         openroad -exit -no_init -threads 4 scripts/clock_insertion.tcl
# with FLOW_HOME, PDK_ROOT and IRB_STDCELL_LIB_DIR as the Makefile exports them

proc fail {message} {
  puts "Error: clock_insertion: $message"
  exit 1
}

# ===========================================================================
# Inputs
# ===========================================================================
foreach name {IRB_CLOCK_ODB IRB_CLOCK_MODE IRB_CLOCK_CORNER IRB_CLOCK_SPEF
              IRB_CLOCK_TABLE IRB_CONSTRAINTS FLOW_HOME PDK_ROOT IRB_STDCELL_LIB_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode   $::env(IRB_CLOCK_MODE)
set corner $::env(IRB_CLOCK_CORNER)
set spef   $::env(IRB_CLOCK_SPEF)
set sdc    $::env(IRB_CONSTRAINTS)/irb_chip_$mode.sdc

foreach file [list $::env(IRB_CLOCK_ODB) $spef $sdc] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}

# The mode files source each other as constraints/..., so they are read
# from the folder above IRB_CONSTRAINTS, which must be named constraints.
if {[file tail [file normalize $::env(IRB_CONSTRAINTS)]] ne "constraints"} {
  fail "IRB_CONSTRAINTS $::env(IRB_CONSTRAINTS) is not a constraints folder"
}

# ===========================================================================
# Design, Liberty of the corner, mode and parasitics
# ===========================================================================
read_db $::env(IRB_CLOCK_ODB)
source [file join [file dirname [info script]] .. flow corner_liberty.tcl]
if {[catch {read_corner $corner} message]} {
  fail $message
}

cd [file dirname [file normalize $::env(IRB_CONSTRAINTS)]]
if {[catch {source constraints/irb_chip_$mode.sdc} message]} {
  fail "[file tail $sdc]: $message"
}

# The mode's derates are removed, so that the delays are the corner's own,
# as in the slow SDF.
unset_timing_derate
set_cmd_units -time ns

# Clocks of every mode
foreach name {clk smp_clk vout_clk tck} {
  if {[get_clocks -quiet $name] eq ""} {
    fail "[file tail $sdc] creates no clock $name"
  }
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

read_spef $spef

# ===========================================================================
# Latency of each register clock pin
# ===========================================================================
# Active edge of a register clock pin, taken from its clock-to-output arcs,
# or from its setup checks where it has none. A latch is thus measured at
# its opening edge.
proc active_edges {pin} {
  set found {}
  foreach roles {{{Reg Clk to Q} {Latch En to Q}} {setup}} {
    set iterator [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$iterator has_next]} {
      set edge [$iterator next]
      if {[$edge role] ni $roles} continue
      foreach arc [$edge timing_arcs] {
        dict set found [$arc from_edge_name] 1
      }
    }
    $iterator finish
    if {[dict size $found]} {
      return [dict keys $found]
    }
  }
  return {rise fall}
}

# Latest arrival of one clock at a pin, less the time of the clock edge it
# starts from. Empty where the clock does not reach the given edges.
proc latency {pin clock edges} {
  sta::redirect_string_begin
  report_arrival -digits 6 $pin
  set text [sta::redirect_string_end]

  # The clock object holds its edges in seconds
  lassign [lmap time [$clock waveform] { expr {$time * 1e9} }] rise_time fall_time
  set name [get_full_name $clock]
  set latest {}
  foreach line [split $text \n] {
    if {![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> label source \
            rise_min rise_max fall_min fall_max]} continue
    if {$label ne $name} continue
    set start [expr {$source eq "^" ? $rise_time : $fall_time}]
    foreach edge $edges {
      set arrival [set ${edge}_max]
      if {![string is double -strict $arrival]} continue
      set value [expr {$arrival - $start}]
      if {$latest eq "" || $value > $latest} {
        set latest $value
      }
    }
  }
  return $latest
}

# Generated clock on output ports only
proc forwarded {clock} {
  if {![$clock is_generated]} {
    return 0
  }
  foreach pin [$clock sources] {
    if {![$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} {
      return 0
    }
  }
  return 1
}

# ===========================================================================
# Table
# ===========================================================================
# Rows are written only once every clock has passed, so that a failed
# mode leaves nothing in the table.
set rows {}

proc add_row {clock sinks pins least greatest} {
  lassign $least least_value least_pin
  lassign $greatest greatest_value greatest_pin
  set skew [expr {$pins ? [format %.4f [expr {$greatest_value - $least_value}]] : ""}]
  lappend ::rows [format "%s,%s,%s,%.3f,%s,%d,%.4f,%.4f,%s,%s,%s" $::mode $::corner \
                    [get_full_name $clock] [get_property $clock period] $sinks $pins \
                    $least_value $greatest_value $skew $least_pin $greatest_pin]
  puts [format "%-8s %-16s %-9s %-9s %5d %8.4f %8.4f %8s" $::mode $::corner \
          [get_full_name $clock] $sinks $pins $least_value $greatest_value $skew]
}

foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins [all_registers -clock $clock -clock_pins]

  # vout_clk is forwarded to its port and clocks no register on the chip.
  # Its insertion delay is the one to the port, and it has no skew.
  if {![llength $pins] && [forwarded $clock]} {
    foreach port [$clock sources] {
      set value [latency $port $clock {rise}]
      if {$value eq ""} {
        fail "$name does not reach its port [get_full_name $port]"
      }
      set reached [list $value [get_full_name $port]]
      add_row $clock port 0 $reached $reached
    }
    continue
  }

  # Flip-flops and latches
  set registers {}
  set macros {}
  foreach pin $pins {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    fail "$name clocks no register in mode $mode"
  }

  # SRAM clock pins, on a row of their own
  foreach {sinks group} [list registers $registers macros $macros] {
    if {![llength $group]} continue
    set least {}
    set greatest {}
    set missed {}
    foreach pin $group {
      set value [latency $pin $clock [active_edges $pin]]
      if {$value eq ""} {
        lappend missed [get_full_name $pin]
        continue
      }
      if {$least eq "" || $value < [lindex $least 0]} {
        set least [list $value [get_full_name $pin]]
      }
      if {$greatest eq "" || $value > [lindex $greatest 0]} {
        set greatest [list $value [get_full_name $pin]]
      }
    }

    # A pin that the clock reaches only on its inactive edge would have no
    # insertion delay to report, so it stops the run.
    if {[llength $missed]} {
      fail "$name reaches [llength $missed] clock pins without their active edge, first [lindex $missed 0]"
    }
    add_row $clock $sinks [llength $group] $least $greatest
  }
}

set table_file $::env(IRB_CLOCK_TABLE)
set new_table [expr {![file exists $table_file] || [file size $table_file] == 0}]
set table [open $table_file a]
if {$new_table} {
  puts $table "mode,corner,clock,period_ns,sinks,pins,least_ns,greatest_ns,skew_ns,least_pin,greatest_pin"
}
puts $table [join $rows \n]
close $table
