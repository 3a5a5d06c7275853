# ---------------------------------------------------------------------------
# keepout_layers.tcl  Keep-out closed on every signal layer
# ---------------------------------------------------------------------------

# The floorplan closes the keep-out on Metal1 to Metal5. Signals also run on
# TopMetal1 and TopMetal2, so the Metal5 obstruction is repeated on each
# signal layer above it that has none yet.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set signal_layers {}
set above 0
foreach layer [$tech getLayers] {
  if { [$layer getType] ne "ROUTING" } {
    continue
  }
  if { $above } {
    lappend signal_layers $layer
  }
  if { [$layer getName] eq "Metal5" } {
    set above 1
  }
  if { [$layer getName] eq $::env(IRB_TOP_SIGNAL_LAYER) } {
    break
  }
}

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] ne "Metal5" } {
    continue
  }
  # Only the keep-out, which is closed from Metal1 up: the Metal4 and
  # Metal5 closures over the inner SRAMs (macro_edges.tcl) stay below
  # TopMetal1, which their crossings need.
  set from_metal1 0
  foreach other [$block getObstructions] {
    set other_box [$other getBBox]
    if { [[$other_box getTechLayer] getName] eq "Metal1" && [$other_box xMin] == [$box xMin] \
           && [$other_box yMin] == [$box yMin] && [$other_box xMax] == [$box xMax] \
           && [$other_box yMax] == [$box yMax] } {
      set from_metal1 1
    }
  }
  if { !$from_metal1 } {
    continue
  }
  foreach layer $signal_layers {
    set closed 0
    foreach other [$block getObstructions] {
      set other_box [$other getBBox]
      if { [$other_box getTechLayer] eq $layer && [$other_box xMin] == [$box xMin] \
             && [$other_box yMin] == [$box yMin] && [$other_box xMax] == [$box xMax] \
             && [$other_box yMax] == [$box yMax] } {
        set closed 1
      }
    }
    if { !$closed } {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      puts "Keep-out closed on [$layer getName]"
    }
  }
}
