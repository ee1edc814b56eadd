FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export PLATFORM = ihp-sg13g2
export NUM_CORES ?= 8
export FLOW_LIB = $(FLOW_DIR)/lib

# sram views from the kit
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
SRAM_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
SRAM_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# corners, with every macro's view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS) $(LEVEL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS) $(LEVEL_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS) $(LEVEL_TYP_LIBS)
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export ADDITIONAL_LIBS = $(SRAM_SLOW_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(LEVEL_LEFS)
export ADDITIONAL_GDS = $(SRAM_GDS) $(LEVEL_GDS)

# estimates before routing, calibrated on the extraction (runs/rc_calibration.rst)
export LAYER_PARASITICS_FILE = $(FLOW_LIB)/set_rc.tcl

# project hooks
export POST_SYNTH_TCL = $(FLOW_LIB)/post_synth.tcl
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/post_floorplan.tcl
export POST_PDN_TCL = $(FLOW_LIB)/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/post_detail_place.tcl

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export MAKE_TRACKS = $(FLOW_DIR)/lib/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/lib/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/lib/tapcell.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# global route keeps Metal2 free for pin access, which shortens detailed routing
export ROUTING_LAYER_ADJUSTMENTS = Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# placement: the timing-driven placer does not run with scan flops in on this kit
export GPL_TIMING_DRIVEN = 0

# repair builds its fanout trees from the smallest buffer, and buf_1 trees four to six deep cost 2 to 3 ns
# on enable nets. without it the trees are buf_2 and about half as deep. the platform appends its own list
export DONT_USE_CELLS = sg13g2_buf_1

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# clock buffers by tree level (doc/clocking.rst, section Clock buffers). left to itself the tree builder
# derates each buffer's capacitance limit a hundredfold and takes buf_16 everywhere
export CTS_BUFFER_ARGS = -buf_list {sg13g2_buf_2 sg13g2_buf_4} -root_buf sg13g2_buf_4 -sink_clustering_buffer sg13g2_buf_2
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) $(CTS_BUFFER_ARGS)

# finishing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
