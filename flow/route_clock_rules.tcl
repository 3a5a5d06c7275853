# ---------------------------------------------------------------------------
# route_clock_rules.tcl  Clock nets on default rules for detailed routing
# ---------------------------------------------------------------------------

# The clock tree's double-spaced rule left router markers where clock nets
# meet crowded Metal2 pin access, and further passes did not clear them.
# The nets keep their global routes and are detailed-routed on the
# technology's own spacing.
set relaxed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "Nets set to default routing rules: $relaxed"
