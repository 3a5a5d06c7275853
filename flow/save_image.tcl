# ---------------------------------------------------------------------------
# save_image.tcl  Pictures of the chip's layout and congestion
# ---------------------------------------------------------------------------

read_db $::env(IRB_IMAGE_ODB)
puts "Picture of [[ord::get_db_block] getName] into $::env(IRB_IMAGE)"
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Congestion as the placement-based RUDY estimate, over the cells alone
if { [info exists ::env(IRB_IMAGE_KIND)] && $::env(IRB_IMAGE_KIND) eq "congestion" } {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
}

# About 1,600 pixels across the die
set side [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -area [list 0 0 $side $side] -resolution [expr { $side / 1600.0 }] $::env(IRB_IMAGE)
exit
