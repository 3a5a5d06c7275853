# ---------------------------------------------------------------------------
# split_clock_fanout.tcl  Clock buffers held to the fanout limit
# ---------------------------------------------------------------------------

# The tree builder leaves out the buffers of short H-tree levels, so the
# root of a compact gated branch can drive up to 16 buffers against the
# kit's fanout limit of 8. Every load of such a buffer is moved behind a new
# buffer of the same size, one for each group of at most 8 loads in x, so
# that the branch keeps its balance.
set fanout_limit 8
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set split 0

foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set output [$inst findITerm X]
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    continue
  }
  set loads {}
  foreach pin [[$output getNet] getITerms] {
    if { [$pin isInputSignal] } {
      lassign [[$pin getInst] getLocation] x y
      lappend loads [list $x $y "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
  }
  set count [llength $loads]
  if { $count <= $fanout_limit } {
    continue
  }

  # Groups in x
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $members {
      lassign $load x y name
      incr sum_x $x
      incr sum_y $y
      lappend pins [get_pins $name]
    }
    set location [list [expr {double($sum_x) / [llength $members] / $micron}] \
                       [expr {double($sum_y) / [llength $members] / $micron}]]
    insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins $pins -location $location \
      -buffer_name clksplit_[incr split]_ -net_name clksplit_${split}_net
  }
  puts "Clock buffer [$inst getName]: $count loads in $groups groups"
}
puts "Clock buffers added under the fanout limit: $split"
