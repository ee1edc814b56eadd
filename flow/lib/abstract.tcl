source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

# a routed source carries its tree, so its clocks are propagated and its wires extracted
set routed [string match 6_* $::env(ABSTRACT_SOURCE)]
if {$routed} {
  set ::clock_tree_built 1
}

# write_timing_model counts the port's driving cell into every arc of the view, so the constraints are
# read with set_driving_cell skipped. the level above drives these pins itself
rename set_driving_cell ""
proc set_driving_cell {args} {}
read_sdc $::env(VIEW_SDC)

# a routed view reads its own corner's extraction (extract.tcl), written ahead of this session
source $::env(LAYER_PARASITICS_FILE)
if {$routed} {
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).$::env(CORNERS).spef
} else {
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}

# one corner a session, so that each view keeps its own clock-to-output
if {[llength $::env(CORNERS)] != 1} {
  utl::error FLW 781 "views are written one corner a session, not for $::env(CORNERS)"
}
write_timing_model $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNERS).lib
if {$::env(CORNERS) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
