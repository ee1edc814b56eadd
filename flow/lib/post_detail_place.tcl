# the stock detailed placement step reads the platform's wire figures again
source $::env(LAYER_PARASITICS_FILE)

# setup repair on the legal placement, so that the placed slack is the repaired one
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup

detailed_placement
optimize_mirroring
utl::info FLW 762 "placement violations after repair: [check_placement -verbose]"
estimate_parasitics -placement

source $::env(FLOW_LIB)/report_timing.tcl
