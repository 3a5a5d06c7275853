# ---------------------------------------------------------------------------
# pdn.tcl  Core ring, core mesh and SRAM grid
# ---------------------------------------------------------------------------

# Supply nets
# Global connections skip dont-touch cells, so the test buffers are released
# for the connection and held again afterwards.
set test_cells [get_cells -quiet u_core.u_testctl.u_*_buf*]
unset_dont_touch $test_cells
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VDD} -pin_pattern {^VDD!$}
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$}
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground
add_global_connection -net {VSS} -pin_pattern {^VSS!$}
global_connect
set_dont_touch $test_cells

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ---------------------------------------------------------------------------
# Core ring and mesh
# ---------------------------------------------------------------------------
# TopMetal2 lines wider than 5 um keep 6 um from their neighbours (TM2.bR),
# in the ring and between the horizontal straps and the ring.
define_pdn_grid -name {core} -voltage_domains {CORE} -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} -widths {10.0} -spacings {6.0} \
  -core_offsets {5.0} -connect_to_pads

add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins -extend_to_core_ring

# Metal5 straps lie between the cell rails, so that the rail vias up to
# TopMetal1 never meet a strap of the other net.
add_pdn_stripe -grid {core} -layer {Metal5} -width {1.6} -pitch {37.8} -offset {17.01} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {6.0} -pitch {50.4} -offset {20.0} \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {10.0} -pitch {100.8} -offset {30.0} \
  -extend_to_core_ring

add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {Metal5 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------------------
# SRAMs
# ---------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run upright on Metal4, so
# Metal5 straps cross each macro and meet the TopMetal1 mesh above it.
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend srams [$master getName]
  }
}
define_pdn_grid -name {sram} -macro -cells [lsort -unique $srams] -voltage_domains {CORE} \
  -grid_over_boundary
add_pdn_stripe -grid {sram} -layer {Metal5} -width {2.0} -pitch {15.0} -offset {5.0}
add_pdn_connect -grid {sram} -layers {Metal4 Metal5}
add_pdn_connect -grid {sram} -layers {Metal5 TopMetal1}
