# ==========================================================================
# image.tcl
# Layout picture of a stage's database
# ==========================================================================

read_db $::env(IMAGE_DB)

# The offscreen viewer draws nothing until it has handled some output.
puts "Picture of $::env(IMAGE_DB)"

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Layers/TopMetal1" visible false

set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
               [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# Qt fails to write through a linked folder, so the path is resolved first.
save_image -area $area -resolution 2.0 [file normalize $::env(IMAGE_PNG)]
exit
