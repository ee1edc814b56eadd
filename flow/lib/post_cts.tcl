# port budgets follow the tree: read the constraints again with propagated clocks before any repair
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_LIB)/clock_slew.tcl
set_dont_use $::env(DONT_USE_CELLS)

# data transitions first, since the constraints' limit is tighter than the cells' own
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : 0}]
repair_timing_helper

detailed_placement
optimize_mirroring
utl::info FLW 771 "placement violations after clock tree repair: [check_placement -verbose]"
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
