# settings from the clock tree on, kept apart so that changing them reruns no earlier stage
include $(dir $(lastword $(MAKEFILE_LIST)))$(LEVEL)/config.mk
export DESIGN_DIR = $(LEVEL_DIR)

# clock tree
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)

# repair after the tree runs in the hook, once the constraints have been read with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export SKIP_REPORT_METRICS = 1
-include $(LEVEL_DIR)/route.mk
