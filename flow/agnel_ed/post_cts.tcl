# the top first brings its own clk_core trees to the partitions' leaf latency (balance.tcl) and buffers the
# partitions' slow output nets (partition_outputs.tcl), then takes the common step after the tree: constraints with
# propagated clocks, timing repair and legalisation
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement
source $::env(FLOW_LIB)/clock_slew.tcl
source $::env(LEVEL_DIR)/balance.tcl
source $::env(LEVEL_DIR)/partition_outputs.tcl
# the common step's repair takes the top's own slew margin (route.mk)
set ::env(SLEW_MARGIN) $::env(CTS_SLEW_MARGIN)
source $::env(FLOW_LIB)/post_cts.tcl
