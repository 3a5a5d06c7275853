# ---------------------------------------------------------------------------
# route_layers.tcl  Tracks and layer capacity for global routing
# ---------------------------------------------------------------------------

# Tracks on the cell grid
# The platform's tracks miss the sites (Metal2 at 0.42 um in x), which
# leaves pins off track and slows pin access. Metal1 to Metal5 are laid
# again at the site width in x and the track pitch in y. The core starts on
# both pitches, so no offset is needed.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer $layer]]
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}

# Signal layers
set top_layer $::env(IRB_TOP_SIGNAL_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
source $::env(IRB_FLOW)/keepout_layers.tcl
source $::env(IRB_FLOW)/strap_keepaway.tcl

# Capacity held back
# Metal2 carries most pin access, so the global router leaves most of it to
# the detailed router. Horizontal capacity is the scarcer one over the
# association array, where Metal3 at 0.5 and Metal5 at 0.15 overflowed, and
# Metal3 at 0.4 with Metal5 at 0.1 left two gcells one track over.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# TopMetal1 tracks lie 2.28 um apart, while a wire needs its width and
# spacing of 1.64 um each (3.28 um): a gcell of 7.2 um holds three tracks
# but two wires. Counting three, the global router put more crossings over
# the SRAMs, where TopMetal1 is the only vertical layer, than fit, and the
# detailed router ran nets up and down across the macro grid on Metal5
# instead (shorts to its stripes over the record memory, which held it for
# over 60 passes). The router rounds each gcell's capacity down, so 0.33
# leaves two tracks a gcell, the wires that fit. At 0.35 it left one: the
# long nets moved onto the thinner layers, with 7% more wire and -2.24 ns
# against -0.98 ns after the full global route. An adjustment by region
# over the SRAMs alone read over 14 million TopMetal1 resources, a wrapped
# count, and is not used. TopMetal2's tracks lie at its width and spacing.
set_global_routing_layer_adjustment TopMetal1 0.33
