include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = agnel_channel
export DESIGN_NICKNAME = agnel_channel
LEVEL_DIR = $(FLOW_DIR)/agnel_channel

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/channel/*.sv)) $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))
CHANNEL_SDC_FILE ?= $(PROJECT_DIR)/constraints/agnel_channel_flow.sdc
export SDC_FILE = $(CHANNEL_SDC_FILE)

# floorplan from the die arrangement
export DIE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl partition_die)
export CORE_AREA := $(shell tclsh $(FLOW_DIR)/outline.tcl partition_core)
export MACRO_PLACE_HALO = 40 40
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/floorplan.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export PIN_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl

# scan chains by clock domain: scan_in/scan_out pairs
export SCAN_CHAINS = clk_core:0-7 clk_rx:8-9
CHANNEL_SCAN_MAX_LENGTH ?= 320
export SCAN_MAX_LENGTH = $(CHANNEL_SCAN_MAX_LENGTH)
