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

# the corridor's cells stand in a strip about 480 um wide and 1,750 um tall, so their nets run mostly
# north-south (placed, 3.6 m of vertical span against 1.4 m across). the vertical layers therefore keep
# most of their tracks here, unlike in the partition, or global route cannot converge
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.15 Metal3 0.5 Metal4 0.05 Metal5 0.15

# scan chains of the top's own flops: scan_in/scan_out pairs
export SCAN_CHAINS = clk_core:40-54 pclk:55
TOP_SCAN_MAX_LENGTH ?= 320
export SCAN_MAX_LENGTH = $(TOP_SCAN_MAX_LENGTH)
