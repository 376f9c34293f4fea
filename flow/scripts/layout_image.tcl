# picture for the run records, 800 pixels on its longer side, supply nets hidden. cells
# are too small to draw at this scale, so the placement density map stands
# in for them.
read_db $::env(WPS_IMAGE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_heatmap Placement ShowNumbers 0
gui::set_display_controls "Heat Maps/Placement Density" visible true
set width [expr {min(800, int(800.0 * [$die dx] / [$die dy]))}]
save_image -area $area -width $width $::env(WPS_IMAGE)
