# ---------------------------------------------------------------------------
# scan_swap.tcl  Scan flip-flops in place of plain ones
# ---------------------------------------------------------------------------

# The swap runs before the grid is built, since scan_replace stops on IHP
# once the grid exists. Chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# Scan enable
# Every scan flop takes its SCE from the core side of the scan_en pad, the
# net that also opens the clock gates.
set block [ord::get_db_block]
set scan_enable [[$block findITerm u_pad_scan_en/p2c] getNet]
if { $scan_enable eq "NULL" } {
  error "u_pad_scan_en/p2c drives no net"
}
set swapped 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if { $pin ne "NULL" && [$pin getNet] eq "NULL" } {
    $pin connect $scan_enable
    incr swapped
  }
}
puts "Scan enable [$scan_enable getName] on $swapped scan flops"
