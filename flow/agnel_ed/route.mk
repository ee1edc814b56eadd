# the clk_core trunk is built by script ahead of the tree builder, which then works below it
export PRE_CTS_TCL = $(LEVEL_DIR)/trunk.tcl
# after the tree, the top's own trees are brought to the partitions' leaf latency ahead of repair
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# balance.tcl may delay the partitions' clock pins until they arrive by this at the slow corner on placement
# parasitics. T13, with 1.20 ns, took two buf_2 stages ahead of each pin and its histogram gates arrived up to
# 1.813 ns once routed, over the trunk's 1.8 ns target; 1.10 ns allows one stage. the calibrated wire figures do not
# change it: on T14 the stages' estimate (0.145 to 0.232 ns) brackets their routed delay (0.145 to 0.189 ns), and
# the pins' rise from 1.066 ns to 1.119 ns came from legalisation moving the u_ch0 and u_ch1 stages up to 188 um
# after balance.tcl had read them (runs/rc_calibration.rst)
export BALANCE_PARTITION_PIN_MAX = 1.10
# a partition output net whose pin slew exceeds this at the slow corner on placement parasitics gets a buffer beside
# the pin (partition_outputs.tcl). with the calibrated figures T14's unbuffered partition outputs read 0.99 (median)
# and 1.17 (p90) times their estimate once routed, so 0.6 ns / 1.17 keeps nine in ten of them 20% under the 0.75 ns
# limit
export PARTITION_OUTPUT_SLEW = 0.50
# the repair after the tree (post_cts.tcl) works to 40% under each slew limit, not the common 20%. with the
# calibrated figures T14's pins over 0.375 ns read 1.04 (median), 1.21 (p90) and 1.58 (p99) times their estimate once
# routed, and 40% covers 1.67. the 13 pins beyond it are on nets routed 1.7 to 2.4 times their Steiner length with
# diodes added after the tree, which the ECO stage mends. the ECO stage keeps the common 20%
export CTS_SLEW_MARGIN = 40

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
