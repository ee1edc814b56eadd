include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = agnel_ed
export DESIGN_NICKNAME = agnel_ed
LEVEL_DIR = $(FLOW_DIR)/agnel_ed

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv)) \
  $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
TOP_SDC_FILE ?= $(PROJECT_DIR)/constraints/agnel_ed_flow.sdc
export SDC_FILE = $(TOP_SDC_FILE)

# the partition as a hard macro, from its own build
export SYNTH_BLACKBOXES = agnel_channel
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/synth.tcl
PARTITION_DIR ?= $(PROJECT_DIR)/build/agnel_channel/results/ihp-sg13g2/agnel_channel/base
LEVEL_LEFS = $(PARTITION_DIR)/agnel_channel.lef
LEVEL_SLOW_LIBS = $(PARTITION_DIR)/agnel_channel_slow.lib
LEVEL_FAST_LIBS = $(PARTITION_DIR)/agnel_channel_fast.lib
LEVEL_TYP_LIBS = $(PARTITION_DIR)/agnel_channel_typ.lib
LEVEL_GDS = $(PARTITION_DIR)/6_final.gds

# floorplan from the die arrangement
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl top_die)
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl top_core)
export MACRO_PLACE_HALO = 10 10
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/keepout.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PIN_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# the first pass kept most of the vertical layers' tracks for global route (Metal2 0.15, Metal4 0.05) while the
# scan chains still ran the whole height; detailed routing then met 968 Metal2 faults in the middle of the strip,
# where pin access needs Metal2 free. with the chains stitched in bands, Metal2 is held back as the flow's
# default keeps it in the partition, a little less, and Metal3, which overflowed over the log srams, gets more
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15

# repair at placement sees wires as placed: keep 20% of the slew and capacitance limits in hand, since the
# first pass left 60 pins over their capacitance limit and 65 over the slew limit after routing
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# the log srams stand upright while the global placer runs (flow/lib/upright.tcl)
export PRE_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl

# scan chains of the top's own flops: scan_in/scan_out pairs
export SCAN_CHAINS = clk_core:40-54 pclk:55
TOP_SCAN_MAX_LENGTH ?= 320
export SCAN_MAX_LENGTH = $(TOP_SCAN_MAX_LENGTH)
