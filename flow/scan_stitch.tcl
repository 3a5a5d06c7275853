# ---------------------------------------------------------------------------
# scan_stitch.tcl  Eight scan chains stitched in placement order
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set chain_count 8
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

# Synthesis names the SCAN_CTRL register after the core port that it drives
set scan_ctrl_names {u_core.u_tap.quiet_q_reg u_core.scan_quiet_reg}

# The scan inputs are timed on smp_clk, the clock of the vin_data pads
set input_domain smp_clk

# Clock pad and edge of a register, traced back through buffers, inverters
# and clock gates
proc clock_of { inst } {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    set driver NULL
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
        break
      }
    }
    if { $driver eq "NULL" } {
      break
    }
    if { [[$driver getMaster] isPad] } {
      return [list [string range [$driver getName] 6 end] [expr { $inverted ? "fall" : "rise" }]]
    }
    switch -glob [[$driver getMaster] getName] {
      sg13g2_inv* - sg13g2_*clkinv* {
        set inverted [expr { !$inverted }]
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_buf* - sg13g2_*clkbuf* - sg13g2_dlygate* {
        set net [[$driver findITerm A] getNet]
      }
      sg13g2_slgcp* - sg13g2_lgcp* {
        set net [[$driver findITerm CLK] getNet]
      }
      default {
        break
      }
    }
  }
  error "scan_stitch: clock of [$inst getName] reaches no clock pad"
}

# Net at the head of a string of buffers
proc buffered_from { net } {
  while { $net ne "NULL" } {
    set driver NULL
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver [$term getInst]
        break
      }
    }
    if { $driver eq "NULL" || ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# ---------------------------------------------------------------------------
# Registers
# ---------------------------------------------------------------------------
set scan_enable [[$block findITerm u_pad_scan_en/p2c] getNet]
if { $scan_enable eq "NULL" } {
  error "scan_stitch: u_pad_scan_en/p2c drives no net"
}
set scan_ctrl {}
set flops {}
set enabled 0
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  set enable [$inst findITerm SCE]
  if { [buffered_from [$enable getNet]] ne $scan_enable } {
    $enable disconnect
    $enable connect $scan_enable
    incr enabled
  }
  set name [$inst getName]
  if { $name in $scan_ctrl_names } {
    lappend scan_ctrl $name
    continue
  }
  if { [[$inst findITerm SCD] getNet] ne "NULL" } {
    error "scan_stitch: $name is stitched already"
  }
  lassign [clock_of $inst] domain edge
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend flops [list $name $x $y $domain $edge]
}
if { [llength $scan_ctrl] != 1 } {
  error "scan_stitch: expected one SCAN_CTRL register of $scan_ctrl_names, found [llength $scan_ctrl]"
}

# SCAN_CTRL feeds its scan input from its own output, so that it keeps the
# test configuration while the chains shift.
set hold_inst [$block findInst [lindex $scan_ctrl 0]]
[$hold_inst findITerm SCD] connect [[$hold_inst findITerm Q] getNet]
puts "Scan enable joined at $enabled pins, [lindex $scan_ctrl 0] held off the chains"

# Falling-edge registers lead one chain, followed by their own domain
set falling [lsearch -all -inline -index 4 $flops fall]
set lead_domain ""
if { [llength $falling] } {
  set lead_domain [lsort -unique [lmap flop $falling { lindex $flop 3 }]]
  if { [llength $lead_domain] != 1 } {
    error "scan_stitch: falling-edge registers in several domains: $lead_domain"
  }
}

# ---------------------------------------------------------------------------
# Chain membership
# ---------------------------------------------------------------------------
# The registers are cut into eight bands of equal count from south to north,
# matching the scan pads, which run south to north from bit 0. The whole
# lead domain joins the band of its first falling register, so that the
# chain through it changes domain once there.
set total [llength $flops]
set by_y [lsort -integer -index 2 $flops]
set sizes {}
for { set i 0 } { $i < $chain_count } { incr i } {
  lappend sizes [expr { ($total * ($i + 1)) / $chain_count - ($total * $i) / $chain_count }]
}
set lead_chain -1
set lead {}
set rest $by_y
if { $lead_domain ne "" } {
  set rank [lsearch -exact -index 0 $by_y [lindex $falling 0 0]]
  set lead_chain [expr { ($rank * $chain_count) / $total }]
  set lead [lsearch -all -inline -index 3 $flops $lead_domain]
  set rest [lsearch -all -inline -not -index 3 $by_y $lead_domain]
  lset sizes $lead_chain [expr { [lindex $sizes $lead_chain] - [llength $lead] }]
  if { [lindex $sizes $lead_chain] < 0 } {
    error "scan_stitch: $lead_domain has more registers than one chain holds"
  }
}
set members {}
set start 0
for { set i 0 } { $i < $chain_count } { incr i } {
  set end [expr { $start + [lindex $sizes $i] }]
  lappend members [lrange $rest $start [expr { $end - 1 }]]
  set start $end
}

# ---------------------------------------------------------------------------
# Chain heads
# ---------------------------------------------------------------------------
# Each chain but the lead one starts on the free register of the scan
# inputs' clock nearest to its scan input, so that the input path is timed
# and repaired like a functional input. A head from another band is traded
# for the band's register nearest to it, which keeps the lengths.
set heads {}
for { set i 0 } { $i < $chain_count } { incr i } {
  if { $i == $lead_chain } {
    lappend heads {}
    continue
  }
  lassign [[$block findInst u_core.u_testctl.u_scan_in_buf_$i] getLocation] in_x in_y
  set head {}
  for { set j 0 } { $j < $chain_count } { incr j } {
    foreach flop [lsearch -all -inline -index 3 [lindex $members $j] $input_domain] {
      if { [string match *sync_q1* [lindex $flop 0]] } {
        continue
      }
      set distance [expr { abs([lindex $flop 1] - $in_x) + abs([lindex $flop 2] - $in_y) }]
      if { [lsearch -exact $heads $flop] < 0 && ($head eq "" || $distance < $nearest) } {
        set head $flop
        set nearest $distance
        set donor $j
      }
    }
  }
  if { $head eq "" } {
    error "scan_stitch: no register of $input_domain is left to lead chain $i"
  }
  if { $donor != $i } {
    set band [lindex $members $i]
    set nearest {}
    foreach flop $band {
      set distance [expr { abs([lindex $flop 1] - [lindex $head 1]) + abs([lindex $flop 2] - [lindex $head 2]) }]
      if { $nearest eq "" || $distance < $nearest } {
        set traded $flop
        set nearest $distance
      }
    }
    set given [lindex $members $donor]
    lset members $donor [concat [lsearch -all -inline -exact -not $given $head] [list $traded]]
    lset members $i [concat [lsearch -all -inline -exact -not $band $traded] [list $head]]
  }
  lappend heads $head
}

# ---------------------------------------------------------------------------
# Order within a chain
# ---------------------------------------------------------------------------
# Each domain runs west to east. The band's largest domain forms the middle,
# and smaller domains are split at its median, the west part ahead of it and
# the east part after it, so that a chain crosses the die once. The lead
# chain takes no west part, since the lead domain may only meet the
# largest one.
set orders {}
for { set i 0 } { $i < $chain_count } { incr i } {
  if { $i == $lead_chain } {
    set head [concat [lsearch -all -inline -index 4 $lead fall] \
                     [lsort -integer -index 1 [lsearch -all -inline -index 4 $lead rise]]]
  } else {
    set head [list [lindex $heads $i]]
  }
  set band [lsearch -all -inline -exact -not [lindex $members $i] [lindex $heads $i]]
  set domains {}
  foreach flop $band {
    dict incr domains [lindex $flop 3]
  }
  set core_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
  set core [lsort -integer -index 1 [lsearch -all -inline -index 3 $band $core_domain]]
  set median [lindex $core [expr { [llength $core] / 2 }] 1]
  set west {}
  set east {}
  foreach domain [dict keys $domains] {
    if { $domain eq $core_domain } {
      continue
    }
    foreach flop [lsort -integer -index 1 [lsearch -all -inline -index 3 $band $domain]] {
      if { $i != $lead_chain && [lindex $flop 1] < $median } {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
  }
  set order [concat $head $west $core $east]

  # A synchronizer's first stage may feed nothing but its second stage, so
  # it may not end a chain or a domain's run ahead of a lockup latch. It
  # trades places with the nearest other rising-edge register of its run,
  # which may be the chain's head.
  set last [expr { [llength $order] - 1 }]
  for { set k 0 } { $k <= $last } { incr k } {
    set flop [lindex $order $k]
    if { $k < $last && [lindex $order [expr { $k + 1 }] 3] eq [lindex $flop 3] } {
      continue
    }
    if { ![string match *sync_q1* [lindex $flop 0]] } {
      continue
    }
    for { set j [expr { $k - 1 }] } { $j >= 0 } { incr j -1 } {
      set other [lindex $order $j]
      if { [lindex $other 3] ne [lindex $flop 3] } {
        set j -1
        break
      }
      if { ![string match *sync_q1* [lindex $other 0]] && [lindex $other 4] eq "rise" } {
        break
      }
    }
    if { $j < 0 } {
      error "scan_stitch: chain $i can only end a run of [lindex $flop 3] on a synchronizer's first stage"
    }
    lset order $j $flop
    lset order $k $other
  }
  lappend orders $order
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The scan buffers are dont-touch, which would stop their reconnection.
set test_cells [get_cells u_core.u_testctl.u_scan_*_buf_*]
unset_dont_touch $test_cells

set report_lines {}
set lockups 0
for { set i 0 } { $i < $chain_count } { incr i } {
  set order [lindex $orders $i]
  set scan_in [$block findInst u_core.u_testctl.u_scan_in_buf_$i]
  set scan_out [$block findInst u_core.u_testctl.u_scan_out_buf_$i]
  if { $scan_in eq "NULL" || $scan_out eq "NULL" } {
    error "scan_stitch: scan buffers of chain $i are missing"
  }
  set net [[$scan_in findITerm X] getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block scan_in_$i]
    [$scan_in findITerm X] connect $net
  }
  set previous ""
  set crossings 0
  set latches 0
  set domains [lindex $order 0 3]
  foreach flop $order {
    set inst [$block findInst [lindex $flop 0]]

    if { $previous ne "" && [lindex $previous 3] ne [lindex $flop 3] } {
      incr crossings
      append domains ">[lindex $flop 3]"
      if { [lindex $previous 4] ne "rise" } {
        error "scan_stitch: falling-edge [lindex $previous 0] would launch into another domain"
      }

      # Lockup latch
      # The latch is open while the launching clock is low, so the capturing
      # domain sees the data half a cycle after the launching edge.
      set name scan_lockup_${i}_$latches
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master scan_tie_${i}_$latches]
      set x [expr { ([lindex $previous 1] + [lindex $flop 1]) / 2 }]
      set y [expr { ([lindex $previous 2] + [lindex $flop 2]) / 2 }]
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set tie_net [odb::dbNet_create $block scan_high_${i}_$latches]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[[$block findInst [lindex $previous 0]] findITerm CLK] getNet]
      set net [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $net
      incr latches
    }
    [$inst findITerm SCD] connect $net
    set net [[$inst findITerm Q] getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "[lindex $flop 0]_scan"]
      [$inst findITerm Q] connect $net
    }
    set previous $flop
  }

  # The scan output's tie-low is dropped once no pin uses it.
  set out_pin [$scan_out findITerm A]
  set tied [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $net
  if { $tied ne "NULL" && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0 } {
    set tie [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied
  }

  incr lockups $latches
  lappend report_lines [format "%-6d %7d %10d %8d  %-22s %-44s %s" $i [llength $order] $crossings $latches \
                          $domains [lindex $order 0 0] [lindex $order end 0]]
}
set_dont_touch $test_cells

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------
set lengths [lmap order $orders { llength $order }]
set spread [expr { [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] }]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %10s %8s  %-22s %-44s %s" chain length crossings latches domains \
                first_flop last_flop]
foreach line $report_lines {
  puts $report $line
}
puts $report ""
puts $report "registers $total, lockup latches $lockups, length spread $spread"
puts $report "scan enable [$scan_enable getName], SCAN_CTRL [lindex $scan_ctrl 0] off the chains, holding itself"
close $report
puts "Scan chains: $chain_count of lengths $lengths, $lockups lockup latches"
if { $spread > 2 } {
  error "scan_stitch: chain lengths $lengths differ by more than two"
}

source $::env(IRB_FLOW)/connect_supplies.tcl

# Spare cells, fixed from here on, after the chains so that none joins one
source $::env(IRB_FLOW)/spare_cells.tcl
