# levels: partition first, then the top with the partition's views
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD ?= build
STAGE = BUILD=$(BUILD) flow/stage.sh
STAGE_SETTINGS = $(filter-out NUM_CORES=% CHANNEL_VIEW_SOURCE=%,$(MAKEOVERRIDES))
export STAGE_SETTINGS

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=$(abspath $(BUILD))/$(1) NUM_CORES=$(NUM_CORES)
# from the clock tree on, a level's settings come through flow/route.mk
orfs_late = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/route.mk LEVEL=$(1) \
  WORK_HOME=$(abspath $(BUILD))/$(1) NUM_CORES=$(NUM_CORES)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
reports = $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base
export PARTITION_DIR = $(abspath $(call results,agnel_channel))

FLOW_COMMON = flow/common.mk flow/lib/set_rc.tcl
SYNTH_HOOKS = flow/lib/post_synth.tcl flow/lib/checks.tcl
FLOORPLAN_HOOKS = flow/lib/post_floorplan.tcl flow/lib/post_pdn.tcl flow/lib/scan.tcl flow/lib/checks.tcl \
  flow/lib/macros.tcl flow/lib/pins.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl flow/lib/tapcell.tcl
PLACE_HOOKS = flow/lib/upright.tcl flow/lib/post_global_place.tcl flow/lib/spares.tcl flow/lib/post_detail_place.tcl flow/lib/report_timing.tcl flow/lib/scan.tcl flow/lib/checks.tcl
CTS_HOOKS = flow/route.mk flow/lib/post_cts.tcl flow/lib/gate_drivers.tcl flow/lib/clock_slew.tcl
ROUTE_HOOKS = flow/route.mk flow/lib/fastroute.tcl $(wildcard flow/lib/pre_global_route.tcl flow/lib/pre_detail_route.tcl)

channel_RTL = $(sort $(wildcard rtl/channel/*.sv rtl/common/*.sv))
channel_SDC = constraints/agnel_channel_flow.sdc constraints/agnel_channel_func.sdc
top_RTL = $(sort $(wildcard rtl/top/*.sv rtl/channel/*.sv rtl/common/*.sv))
top_SDC = constraints/agnel_ed_flow.sdc constraints/agnel_ed_func.sdc

CHECK = CHECK_LEVEL=$(1) CHECK_DB=$(call results,$(1))/$(2).odb CHECK_NETLIST=$(call results,$(1))/1_2_yosys.v \
  FLOW_HOME=$(FLOW_HOME) openroad -exit -no_splash scripts/check_floorplan.tcl

UNITS = UNITS_DB=$(call results,$(1))/1_synth.odb UNITS_REPORT=$(call reports,$(1))/synth_units.txt \
  openroad -exit -no_splash scripts/report_units.tcl

# the ECO stage, with each level's settings in its eco.mk. eco_stage.tcl is eco.tcl with a hold margin and a current
# bound on clock nets (ECO_HOLD_MARGIN, ECO_CLOCK_CURRENT). the partition's layout P22 was made by eco.tcl, and the
# partition keeps it until its next layout run, when it takes eco_stage.tcl with its own settings and eco.tcl leaves
# the tree
ECO_SCRIPT_agnel_channel = flow/lib/eco.tcl
ECO_SCRIPT_agnel_ed = flow/lib/eco_stage.tcl
# a level's last router call after its ECO stage, in a session of its own (flow/lib/route_check.tcl; both levels
# have one), and the stage that finishing follows
route_check = $(wildcard flow/lib/route_check.tcl)
routed_stage = $(if $(call route_check,$(1)),route_check,eco)

# Activ and GatPoly fill of the top's channels and margins, which carry no rows, by the kit's filler in the GDS
PYTHON_EXE ?= python3
FEOL_FILL_agnel_ed = $(PYTHON_EXE) flow/lib/fill_feol.py $(call results,agnel_ed)/6_final.gds agnel_ed \
  $(shell tclsh flow/outline.tcl top_die) $(call results,agnel_ed)/6_final.gds

# level, make name, rtl, sdc, steps after yosys in synthesis, steps ahead of the floorplan,
# floorplan prerequisites and their stamps, outline figures the level uses (all if none)
define level_rules
$(2)-synth:
	@$(STAGE) $(1) synth "$(call orfs,$(1)) do-yosys-canonicalize do-yosys $(5)" \
	  flow/$(1)/config.mk $(FLOW_COMMON) $(3) $(4) $(SYNTH_HOOKS) scripts/report_units.tcl $(wildcard flow/$(1)/synth.tcl)

$(2)-floorplan: $(2)-synth $(7)
	@mkdir -p $(BUILD)/$(1) && tclsh flow/outline.tcl $(9) > $(BUILD)/$(1)/outline.txt
	@$(STAGE) $(1) floorplan "$(6) $(call orfs,$(1)) do-floorplan" \
	  $(BUILD)/$(1)/stamps/synth flow/$(1)/config.mk $(FLOW_COMMON) $(FLOORPLAN_HOOKS) \
	  flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/keepout.tcl flow/$(1)/gates.tcl flow/$(1)/tx_band.tcl) \
	  $(BUILD)/$(1)/outline.txt $(8)

$(2)-global-place: $(2)-floorplan
	@$(STAGE) $(1) global_place "$(call orfs,$(1)) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp" \
	  $(BUILD)/$(1)/stamps/floorplan flow/$(1)/config.mk $(FLOW_COMMON) $(PLACE_HOOKS) $(wildcard flow/$(1)/pre_global_place.tcl flow/$(1)/post_global_place.tcl)

$(2)-place: $(2)-global-place
	@$(STAGE) $(1) place "$(call orfs,$(1)) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc" \
	  $(BUILD)/$(1)/stamps/global_place flow/$(1)/config.mk $(FLOW_COMMON) $(PLACE_HOOKS) $(wildcard flow/$(1)/pre_global_place.tcl flow/$(1)/post_global_place.tcl)

$(2)-cts: $(2)-place
	@$(STAGE) $(1) cts "$(call orfs_late,$(1)) do-cts" \
	  $(BUILD)/$(1)/stamps/place flow/$(1)/config.mk $(FLOW_COMMON) $(CTS_HOOKS) $(4) $(wildcard flow/$(1)/trunk.tcl flow/$(1)/post_cts.tcl flow/$(1)/balance.tcl flow/$(1)/partition_outputs.tcl \
	  flow/$(1)/route.mk)

$(2)-grt: $(2)-cts
	@$(STAGE) $(1) grt "$(call orfs_late,$(1)) do-5_1_grt" \
	  $(BUILD)/$(1)/stamps/cts flow/$(1)/config.mk $(FLOW_COMMON) $(ROUTE_HOOKS) $(wildcard flow/$(1)/route.mk flow/$(1)/antennas.tcl flow/$(1)/pre_global_route.tcl flow/$(1)/post_global_route.tcl)

$(2)-route: $(2)-grt
	@$(STAGE) $(1) route "$(call orfs_late,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" \
	  $(BUILD)/$(1)/stamps/grt flow/$(1)/config.mk $(FLOW_COMMON) $(ROUTE_HOOKS) $(wildcard flow/$(1)/route.mk)

$(2)-eco: $(2)-route
	@$(STAGE) $(1) eco "$(call orfs_late,$(1)) RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT_$(1)) RUN_LOG_NAME_STEM=5_4_eco run" \
	  $(BUILD)/$(1)/stamps/route flow/$(1)/config.mk $(FLOW_COMMON) flow/route.mk $(ECO_SCRIPT_$(1)) flow/lib/extract.tcl \
	  $(wildcard flow/$(1)/route.mk flow/$(1)/eco.mk)

$(2)-route-check: $(2)-eco
	@$(if $(call route_check,$(1)),$(STAGE) $(1) route_check \
	  "$(call orfs_late,$(1)) RUN_SCRIPT=$(CURDIR)/$(call route_check,$(1)) RUN_LOG_NAME_STEM=5_5_route_check run" \
	  $(BUILD)/$(1)/stamps/eco flow/$(1)/config.mk $(FLOW_COMMON) flow/route.mk $(call route_check,$(1)) \
	  flow/lib/extract.tcl flow/lib/annotation.tcl flow/lib/wires.tcl $(wildcard flow/$(1)/route.mk flow/$(1)/eco.mk),true)

$(2)-fill: $(2)-route-check
	@$(STAGE) $(1) fill "$(call orfs_late,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/fill.tcl RUN_LOG_NAME_STEM=6_1_fill run" \
	  $(BUILD)/$(1)/stamps/$(call routed_stage,$(1)) flow/$(1)/config.mk $(FLOW_COMMON) flow/route.mk flow/fill.mk \
	  flow/lib/fill.tcl flow/lib/fill_rules.json flow/lib/wires.tcl flow/outline.tcl $(wildcard flow/$(1)/fill.mk)

# finishing reads the fill stage's database
$(2)-finish: $(2)-fill
	@$(STAGE) $(1) finish "$(call orfs_late,$(1)) do-6_final.sdc do-6_report elapsed && $(call orfs_late,$(1)) do-gds \
	  $(if $(FEOL_FILL_$(1)),&& $(FEOL_FILL_$(1)))" \
	  $(BUILD)/$(1)/stamps/fill flow/$(1)/config.mk $(FLOW_COMMON) flow/route.mk $(if $(FEOL_FILL_$(1)),flow/lib/fill_feol.py)

$(2)-check: $(2)-place
	$(call CHECK,$(1),3_place)

$(2)-images: $(2)-finish
	@mkdir -p runs
	RESULTS_DIR=$(call results,$(1)) IMAGE_DB=6_final.odb IMAGE_FILE=runs/$(1)_routed.png \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -gui scripts/save_image.tcl

$(2)-clean:
	rm -rf $(addprefix $(BUILD)/$(1)/,results logs reports objects stamps)

.PHONY: $(2)-synth $(2)-floorplan $(2)-global-place $(2)-place $(2)-cts $(2)-grt $(2)-route $(2)-eco $(2)-route-check \
  $(2)-fill $(2)-finish $(2)-check \
  $(2)-images $(2)-clean
endef

# the top's netlist is linked only once the partition's views exist
$(eval $(call level_rules,agnel_channel,channel,$(channel_RTL),$(channel_SDC),do-1_synth && $(call UNITS,agnel_channel),,,,\
  partition_die partition_core))
$(eval $(call level_rules,agnel_ed,top,$(top_RTL),$(top_SDC),,$(call orfs,agnel_ed) do-1_synth && $(call UNITS,agnel_ed) &&,\
  channel-abstract,$(BUILD)/agnel_channel/stamps/abstract,))

# partition views for the top: the abstract and one Liberty a corner, each corner in a session of its own.
# the routed partition gives them; CHANNEL_VIEW_SOURCE=3_place lets the top start from the placed one
CHANNEL_VIEW_SOURCE ?= 6_final
channel_view_stage = $(if $(filter 6_final,$(CHANNEL_VIEW_SOURCE)),finish,place)
# a routed view is timed with its own corner's extraction: level, corner
view_extract = EXTRACT_DB=$(call results,$(1))/6_final.odb EXTRACT_CORNER=$(2) EXTRACT_SPEF=$(call results,$(1))/6_final.$(2).spef \
  openroad -threads $(NUM_CORES) -exit -no_splash flow/lib/extract.tcl > $(BUILD)/$(1)/view_extract_$(2).log
VIEW = $(if $(filter 6_final,$(CHANNEL_VIEW_SOURCE)),$(call view_extract,agnel_channel,$(1)) &&) \
  $(call orfs,agnel_channel) RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=$(CHANNEL_VIEW_SOURCE) \
  VIEW_SDC=constraints/agnel_channel_flow.sdc CORNERS=$(1) RUN_LOG_NAME_STEM=abstract_$(1) run
# write_abstract_lef gives no antenna figures, so they are added to the abstract from the same database, unless a
# third argument names another one
LEF_ANTENNA = LEF_ANTENNA_DB=$(or $(3),$(call results,agnel_channel)/$(CHANNEL_VIEW_SOURCE).odb) LEF_ANTENNA_IN=$(1) \
  LEF_ANTENNA_OUT=$(2) openroad -python -exit -no_splash -threads 1 flow/lib/lef_antenna.py
channel-abstract: channel-$(channel_view_stage)
	@$(STAGE) agnel_channel abstract "$(call VIEW,slow) && $(call VIEW,typ) && $(call VIEW,fast) && \
	  $(call LEF_ANTENNA,$(call results,agnel_channel)/agnel_channel.lef,$(call results,agnel_channel)/agnel_channel.lef)" \
	  $(BUILD)/agnel_channel/stamps/$(channel_view_stage) flow/lib/abstract.tcl flow/lib/extract.tcl flow/lib/lef_antenna.py \
	  $(channel_SDC)

.PHONY: channel-abstract

# every landing: the partition through global placement, with the flow's own checks, then its floorplan
ci-flow: channel-global-place
	CHECK_GLOBAL_PLACEMENT=1 $(call CHECK,agnel_channel,3_3_place_gp)

.PHONY: ci-flow
