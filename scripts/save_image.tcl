read_db $::env(RESULTS_DIR)/$::env(IMAGE_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# cells too small to draw at this scale still show in the density map
gui::set_display_controls "Heat Maps/Placement Density" visible true

# small enough to keep in the repository. Without -area the offscreen view has no size and nothing is written.
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width 480 $::env(IMAGE_FILE)
