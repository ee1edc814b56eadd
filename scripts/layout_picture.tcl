read_db $::env(PICTURE_DB)

# cells, macros and partitions as drawn, the partitions' names, and of the wiring only the clock nets on Metal5
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Nets/Clock" visible true

# the clk_core trunk in the first highlight colour, the log srams in another
select -type Net -name clk_core -highlight 1
select -type Net -name clk_trunk_* -highlight 1
select -type Inst -name *u_log_*_ram/u_macro -highlight 3
gui::clear_selections

# without -area the offscreen view has no size and nothing is written
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / 1000.0}}]
save_image -area $area -width 900 $::env(PICTURE_FILE)
