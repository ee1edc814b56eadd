# settings from the clock tree on, kept apart so that changing them reruns no earlier stage
include $(dir $(lastword $(MAKEFILE_LIST)))$(LEVEL)/config.mk
export DESIGN_DIR = $(LEVEL_DIR)

# clock tree
export PRE_CTS_TCL = $(FLOW_LIB)/gate_drivers.tcl
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl

# slew on every clock net at the slow corner on placement parasitics, which holds the registers' clock pins
# to about two thirds of sign-off's 150 ps at the typical corner
export CLOCK_SLEW_TARGET = 0.18
export LEVEL_SDC_FILE = $(SDC_FILE)

# repair after the tree runs in the hook, once the constraints have been read with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1

# margins for repair on placement and global route parasitics. the first pass lost 0.09 ns of hold at the fast
# corner and 0.14 ns of setup at the slow corner between the tree and extraction, and left 445 um two-pin nets
# over the slew limit
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.1
export SLEW_MARGIN = 20

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS = 1
-include $(LEVEL_DIR)/route.mk
# the ECO stage's settings, apart so that a change in them reruns only that stage and the route check
-include $(LEVEL_DIR)/eco.mk
# the fill stage's settings, which rerun only that stage
include $(FLOW_DIR)/fill.mk
