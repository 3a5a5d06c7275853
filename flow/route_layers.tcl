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

# TopMetal1 tracks at its wire pitch
# The platform lays TopMetal1 tracks 2.28 um apart, while a wire needs its
# width and spacing of 1.64 um each (3.28 um), so only every other track
# holds a wire, and two full gcells side by side hold three wires where the
# global router counts four. Over the record memory at Liberty 0.1.4 the
# router had two crossings in each of several neighbouring gcells, and the
# detailed router left shorts between them on TopMetal1. At 3.28 um every
# track holds a wire, and a gcell counts the two or three that fit.
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer TopMetal1]]
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28

# Signal layers
set top_layer $::env(IRB_TOP_SIGNAL_LAYER)
set_routing_layers -signal Metal2-$top_layer -clock Metal2-$top_layer
source $::env(IRB_FLOW)/keepout_layers.tcl
source $::env(IRB_FLOW)/strap_keepaway.tcl
source $::env(IRB_FLOW)/macro_edges.tcl

# Capacity held back
# Metal2 carries most pin access, so the global router leaves most of it to
# the detailed router. Horizontal capacity is the scarcer one over the
# association array, where Metal3 at 0.5 and Metal5 at 0.15 overflowed, and
# Metal3 at 0.4 with Metal5 at 0.1 left two gcells one track over.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# TopMetal1 counts the wires that fit at its wire pitch (above), with
# nothing held back. Earlier, on the platform's 2.28 um tracks, 0.33 left
# two tracks of three a gcell, the most that fit in one gcell alone; at
# 0.35 it left one, the long nets moved onto the thinner layers, with 7%
# more wire and -2.24 ns against -0.98 ns after the full global route. An
# adjustment by region over the SRAMs alone read over 14 million TopMetal1
# resources, a wrapped count, and is not used. TopMetal2's tracks lie at
# its width and spacing.
set_global_routing_layer_adjustment TopMetal1 0.0
