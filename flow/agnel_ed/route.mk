# the clk_core trunk is built by script ahead of the tree builder, which then works below it
export PRE_CTS_TCL = $(LEVEL_DIR)/trunk.tcl
# after the tree, the top's own trees are brought to the partitions' leaf latency ahead of repair
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# balance.tcl may delay the partitions' clock pins until they arrive by this at the slow corner on placement
# parasitics. T13, with 1.20 ns, took two buf_2 stages ahead of each pin: balance.tcl read the pins at 1.165 ns, and
# once routed the partitions' histogram gates arrived up to 1.813 ns, over the trunk's 1.8 ns target (T12 without
# stages: pins 0.937 ns, gates 1.441 ns). 1.10 ns allows one stage, about 0.16 ns routed
export BALANCE_PARTITION_PIN_MAX = 1.10
# a partition output net whose pin slew exceeds this at the slow corner on placement parasitics gets a buffer beside
# the pin (partition_outputs.tcl): T11's routed nets read 1.3 times their placement figure (0.645 to 0.84 ns), so
# 0.45 ns keeps them about 20% under the 0.75 ns limit
export PARTITION_OUTPUT_SLEW = 0.45
# the repair after the tree (post_cts.tcl) works to 50% under each slew limit, not the common 20%: on T11's routed
# top the 167 pins over the 0.75 ns limit read 1.13 to 2.0 times (median 1.49) their slew on placement parasitics,
# and the ECO stage mended them by rerouting 505 nets, some of them beside the trunk at the clk_core port, where the
# route check then left a fault. on T11's tree this margin repairs 538 pins with 174 buffers and 328 resized cells,
# 0.1% of cell area. the ECO stage keeps the common 20%
export CTS_SLEW_MARGIN = 50

# diodes on the nets that cross a partition's edge, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export LEVEL_DIR

# the log srams go to global route as core-class cells (pre_global_route.tcl), which clears the overflow over
# their column
export POST_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/post_global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose

# repair after global route put buffers over the macros, where no row can take them (DPL-0036 on 16 wire
# buffers, run T3). the top keeps the slack of its repair after the tree, and misses after routing are mended
# by the ECO stage
export SKIP_INCREMENTAL_REPAIR = 1
# the first pass stopped detailed routing after its fourth pass with 1,458 violations; the router now runs
# to its twelfth pass, and an ECO stage takes what is left
export DETAILED_ROUTE_END_ITERATION = 12

# antenna repair after global route found 509 nets, placed 459 diodes and then did not finish its incremental
# reroute within 30 minutes against the overflow then counted over the srams (run T3). the diodes on the
# partitions' nets stay, and the ECO stage repairs what detailed routing leaves
export SKIP_ANTENNA_REPAIR = 1
