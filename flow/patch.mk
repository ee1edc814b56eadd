# release 1.5 is release 1.4's signed-off layout with a functional patch (doc/floorplan.rst, section Engineering
# changes). the base is built by make from the base commit's own sources, in a folder of its own; the patch is
# computed from this commit's synthesis and applied to the base's final database at each level, and the stages
# after it (route check, fill, finishing, views) are the flow's own, on the patched database. LAYOUT_FROM=rtl
# builds both levels from the RTL instead, for a respin
LAYOUT_FROM ?= patch
BASE_COMMIT = 7c4efd9cec3d2b2116613d8ee10c0c78517f9956
BASE_DIR ?= $(BUILD)/base
BASE_BUILD ?= $(abspath $(BASE_DIR))/build
BASE_TARGET ?= base
base_results = $(BASE_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
PATCH_DIR = $(BUILD)/patch

# the base, from a work tree of the base commit (its hand-off names the commit it was built from), built once into a
# folder; its sign-off configurations find its build under build/
BASE_BUILT = $(BASE_DIR)/built_$(BASE_COMMIT)
base: $(BASE_BUILT)
$(BASE_BUILT):
	rm -rf $(BASE_DIR)/source
	git worktree prune
	mkdir -p $(BASE_DIR) $(BASE_BUILD)
	git worktree add --detach --force $(BASE_DIR)/source $(BASE_COMMIT)
	ln -sfn $(BASE_BUILD) $(BASE_DIR)/source/build
	$(MAKE) --no-print-directory -C $(BASE_DIR)/source views BUILD=$(BASE_BUILD) NUM_CORES=$(NUM_CORES)
	touch $@

# the base's sign-off at both levels, each in its own folder
BASE_SIGNOFF = $(BUILD)/base_signoff
base-signoff:
	mkdir -p $(BASE_SIGNOFF)
	status=0; cd $(BASE_DIR)/source && for level in agnel_channel agnel_ed; do \
	  signoff run signoff/$$level.toml -j $(NUM_CORES) --out $(abspath $(BASE_SIGNOFF))/$$level \
	    > $(abspath $(BASE_SIGNOFF))/$$level.log 2>&1 || status=1; tail -1 $(abspath $(BASE_SIGNOFF))/$$level.log; done; \
	  exit $$status

# new ports follow a neighbour's edge, layer and place
PATCH_PORT_BESIDE_agnel_channel = cfg_invert cfg_clear
PATCH_PORT_BESIDE_agnel_ed =
# the top takes the patched partition's abstract
PATCH_PARTITION_LEF_agnel_ed = $(abspath $(call results,agnel_channel))/agnel_channel.lef
# the top's patch is also mapped onto its spare cells, as a record of what a metal-only change would take;
# PATCH_FILE_agnel_ed = patch_spares.json with PATCH_METAL_ONLY_agnel_ed = 1 (flow/flow.mk) applies that instead
PATCH_SPARES_agnel_ed = --spares $(PATCH_DIR)/agnel_ed/patch_spares.json \
  --spare-list $(BASE_BUILD)/handoff/agnel_ed/agnel_ed_spares.csv
PATCH_FILE_agnel_channel = patch.json
PATCH_FILE_agnel_ed = patch.json
PATCH_SDC_agnel_channel = constraints/agnel_channel_flow.sdc
PATCH_SDC_agnel_ed = constraints/agnel_ed_flow.sdc

# the kit's fanout limit for new and changed nets, the rows searched around a new cell's place, the longest scan
# chain, the longest wire from a new driver without a repeater, the hold slack that a changed endpoint keeps on
# placement parasitics (against 0.15 ns that the flow keeps after the tree), and the slew at a new driver's loads,
# 20% under the 0.75 ns limit as the flow's SLEW_MARGIN (doc/floorplan.rst, section Engineering changes)
PATCH_SETTINGS = ECO_MAX_FANOUT=8 ECO_SEARCH_ROWS=6 ECO_SCAN_MAX=320 ECO_REPEATER_SPAN=400 ECO_HOLD_MARGIN=0.1 ECO_SLEW_TARGET=0.6

# level, make name, prerequisites beside its synthesis
define patch_rules
$(2)-patch-compute: $(2)-synth $(BASE_TARGET) $(3)
	@$(STAGE) $(1) patch_compute "mkdir -p $(PATCH_DIR)/$(1) && openroad -python -exit -no_splash -threads 2 \
	  flow/lib/eco_patch.py --level $(1) --base $(call base_results,$(1))/6_final.odb \
	  --synth $(call results,$(1))/1_2_yosys.v --out $(PATCH_DIR)/$(1)/patch.json $(PATCH_SPARES_$(1)) \
	  > $(PATCH_DIR)/$(1)/patch.log" \
	  $(BUILD)/$(1)/stamps/synth flow/lib/eco_patch.py $(call base_results,$(1))/6_final.odb

$(2)-patch: $(2)-patch-compute
	@$(STAGE) $(1) patch "mkdir -p $(call results,$(1)) && \
	  cp $(call base_results,$(1))/6_final.odb $(call results,$(1))/6_0_base.odb && \
	  cp $(PATCH_SDC_$(1)) $(call results,$(1))/6_0_base.sdc && \
	  $(call orfs_late,$(1)) $(PATCH_SETTINGS) ECO_PATCH=$(abspath $(PATCH_DIR))/$(1)/$(PATCH_FILE_$(1)) ECO_METAL_ONLY=$(PATCH_METAL_ONLY_$(1)) \
	  ECO_PORT_BESIDE='$(PATCH_PORT_BESIDE_$(1))' ECO_PARTITION_LEF=$(PATCH_PARTITION_LEF_$(1)) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_patch run" \
	  $(BUILD)/$(1)/stamps/patch_compute flow/lib/eco_apply.tcl flow/lib/pins.tcl flow/lib/scan.tcl flow/lib/wires.tcl \
	  $(FLOW_COMMON) flow/route.mk $(PATCH_SDC_$(1)) $(PATCH_PARTITION_LEF_$(1))

$(2)-patch-route-check: $(2)-patch
	@$(STAGE) $(1) patch_route_check \
	  "$(call orfs_late,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/route_check.tcl RUN_LOG_NAME_STEM=5_5_route_check run" \
	  $(BUILD)/$(1)/stamps/patch flow/lib/route_check.tcl flow/lib/extract.tcl flow/lib/annotation.tcl flow/lib/wires.tcl \
	  $(wildcard flow/$(1)/route.mk flow/$(1)/eco.mk)

.PHONY: $(2)-patch-compute $(2)-patch $(2)-patch-route-check
endef

$(eval $(call patch_rules,agnel_channel,channel,))
$(eval $(call patch_rules,agnel_ed,top,channel-abstract))

.PHONY: base base-signoff

# the patch computation must refuse broken inputs, and its own check must catch a change that few patterns reach
patch-negative:
	ECO_NEGATIVE_DIR=$(BUILD)/patch/negative tests/cases/eco/run.sh

.PHONY: patch-negative
