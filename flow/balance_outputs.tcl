# ---------------------------------------------------------------------------
# balance_outputs.tcl  Hold delay ahead of the video output pads
# ---------------------------------------------------------------------------

# Delay chains
# The output pad's rising edge into 10 pF is about 1.1 ns slower than its
# falling edge, so a falling data bit passes its pad ahead of the forwarded
# vout_clk. Four delay cells before each data pad hold the fast corner with
# more than 0.1 ns to spare. The count was set from reports of one corner a
# session, because the repair here, with both corners loaded, mixes the
# latency of the generated vout_clk.
set delay_cell  sg13g2_dlygate4sd3_1
set delay_count 4

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {5 * $micron}]

foreach port [get_ports {vout_data[*] vout_sos vout_valid}] {
  foreach pin [[[$block findBTerm [get_full_name $port]] getNet] getITerms] {
    set pad [$pin getInst]
  }
  set pad_name [$pad getName]
  set label [string range $pad_name [string length u_pad_] end]

  # Chain at the core edge nearest the pad input
  set input [$pad findITerm c2p]
  set box [$input getBBox]
  set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, [$box xCenter]))}]
  set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, [$box yCenter]))}]
  set location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]]

  # insert_buffer appends a number to the names given, so each cell and its
  # output net are renamed after insertion.
  for {set stage 1} {$stage <= $delay_count} {incr stage} {
    insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pad_name/c2p] \
      -location $location -buffer_name ${label}_delay -net_name ${label}_delay_out
    set net [$input getNet]
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        [$pin getInst] rename ${label}_delay$stage
      }
    }
    $net rename ${label}_delay${stage}_out
  }
}
