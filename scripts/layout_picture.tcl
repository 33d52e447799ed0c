# Writes a small PNG of a placed database: openroad -gui with LAYOUT_ODB and
# LAYOUT_PNG set, under QT_QPA_PLATFORM=offscreen.
read_db $::env(LAYOUT_ODB)

gui::clear_highlights -1
gui::clear_selections
gui::fit

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
save_image -resolution [expr {$width / 900.0}] $::env(LAYOUT_PNG)
