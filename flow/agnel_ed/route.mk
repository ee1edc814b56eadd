# the clk_core trunk is built by script ahead of the tree builder, which then works below it
export PRE_CTS_TCL = $(LEVEL_DIR)/trunk.tcl
# after the tree, the top's own trees are brought to the partitions' leaf latency ahead of repair
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl

# diodes on the nets that cross a partition's edge, ahead of global routing
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/pre_global_route.tcl
export LEVEL_DIR

# global route counts about 82% of Metal5 over the log srams as blocked, although their views carry no Metal5
# shape (deleting the two macros adds 44,500 Metal5 resources). the west partitions' nets must cross there
# on Metal5, so global route is allowed to finish with that overflow and detailed routing, which sees the
# real shapes, decides
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose

# the same detours make the nets over the srams look long, and repair after global route puts buffers over the
# macros, where no row can take them (DPL-0036 on 16 wire buffers). the top keeps the slack of its repair after
# the tree, and misses after routing are mended by ECO
export SKIP_INCREMENTAL_REPAIR = 1
# the first pass stopped detailed routing after its fourth pass with 1,458 violations; the router now runs
# to its twelfth pass, and an ECO stage takes what is left
export DETAILED_ROUTE_END_ITERATION = 12

# antenna repair after global route found 509 nets, placed 459 diodes and then did not finish its incremental
# reroute within 30 minutes against the same counted overflow. the diodes on the partitions' nets stay, and the
# sign-off antenna check gives what is left
export SKIP_ANTENNA_REPAIR = 1
