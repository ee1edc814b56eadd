# engineering changes on the frozen design, release 1.4, whose sources are the checkout's own (doc/floorplan.rst,
# section Engineering changes). each change under eco/NAME holds patches of the sources. make applies them to a copy
# of the project under build/eco/NAME/src, polarity to the checkout and revision to polarity's copy, and the copy's
# own make runs the patch stages on the final databases of the design that it starts from. in a copy,
# LAYOUT_FROM=rtl builds both levels anew instead, for a respin
LAYOUT_FROM ?= rtl
ECO_DIR = $(BUILD)/eco
eco_source = $(ECO_DIR)/$(1)/src
eco_build = $(abspath $(ECO_DIR))/$(1)/build
ECO_FROM_polarity =
ECO_FROM_revision = polarity

# the copy: the checkout's sources or the earlier change's copy, its patches in name order, the bench's cases
# written anew by the patched model, and for sign-off a design file and fault patches with paths from the root
ECO_COPIED = Makefile design.json designs constraints doc flow model rtl scripts signoff tb tests
ECO_CASE_JOBS = 4

define eco_copy
eco-$(1)-source: $(if $(ECO_FROM_$(1)),eco-$(ECO_FROM_$(1))-source)
	rm -rf $(call eco_source,$(1)) $(ECO_DIR)/$(1)/faults
	mkdir -p $(call eco_source,$(1)) $(ECO_DIR)/$(1)/faults
	$(if $(ECO_FROM_$(1)),cp -a $(call eco_source,$(ECO_FROM_$(1)))/. $(call eco_source,$(1))/,cp -a $(ECO_COPIED) $(call eco_source,$(1))/)
	for patch in $(sort $(wildcard eco/$(1)/*.patch)); do patch -s -p1 -d $(call eco_source,$(1)) < $$$$patch || exit 1; done
	cd $(call eco_source,$(1)) && python3 -c "import sys; sys.path.insert(0, 'model'); import cases; print(' '.join(cases.RUNS))" \
	  | tr ' ' '\n' | xargs -P $(ECO_CASE_JOBS) -I NAME python3 model/cases.py NAME > ../cases.log
	mkdir -p $(ECO_DIR)/$(1)/designs
	for design in design.json $(wildcard designs/*.json); do python3 scripts/eco_design.py $(call eco_source,$(1))/$$$$design \
	  $(call eco_source,$(1)) > $(ECO_DIR)/$(1)/$$$$design || exit 1; done
	for patch in $(wildcard tests/faults/*.patch eco/polarity/faults/*.patch $(if $(filter revision,$(1)),eco/revision/faults/*.patch)); do \
	  sed -E 's#^(diff --git a/)([^ ]*) b/#\1$(call eco_source,$(1))/\2 b/$(call eco_source,$(1))/#; s#^(---|\+\+\+) ([ab])/#\1 \2/$(call eco_source,$(1))/#' \
	    $$$$patch > $(ECO_DIR)/$(1)/faults/$$$$(basename $$$$patch) || exit 1; done
	@echo "eco-$(1)-source: $(call eco_source,$(1)), cases in $(ECO_DIR)/$(1)/cases.log"

.PHONY: eco-$(1)-source
endef

$(eval $(call eco_copy,polarity))
$(eval $(call eco_copy,revision))

# the layers whose fill a metal-only change makes anew; TopMetal1 and TopMetal2 keep theirs
METAL_ONLY_FILL = Metal1 Metal2 Metal3 Metal4 Metal5

# the copies have no repository of their own, so the hand-off manifest names the checkout's commit
ECO_GIT = GIT_DIR=$(abspath .git) GIT_WORK_TREE=$(CURDIR)

# the ECOs' layouts. polarity patches both levels of the frozen build. revision changes the top's metal alone on
# polarity's top and keeps polarity's partition, which its build folder links to. the flow's own route check is never
# made in a copy: each level's patch stage and its route check stand in its place ahead of fill. a metal-only change
# leaves the rows' filler and decap cells and the top metals' fill as they are
eco-polarity: views eco-polarity-source
	$(ECO_GIT) $(MAKE) --no-print-directory -C $(call eco_source,polarity) views LAYOUT_FROM=patch BUILD=$(call eco_build,polarity) \
	  BASE_BUILD=$(abspath $(BUILD)) NUM_CORES=$(NUM_CORES) -o channel-route-check -o top-route-check

eco-revision: eco-polarity eco-revision-source
	mkdir -p $(call eco_build,revision)
	ln -sfn $(call eco_build,polarity)/agnel_channel $(call eco_build,revision)/agnel_channel
	python3 -c "import json, sys; rules = json.load(open('flow/lib/fill_rules.json')); \
	  rules['layers'] = {name: rule for name, rule in rules['layers'].items() if name in sys.argv[1:]}; \
	  json.dump(rules, sys.stdout, indent=2)" $(METAL_ONLY_FILL) > $(ECO_DIR)/revision/fill_rules.json
	$(ECO_GIT) $(MAKE) --no-print-directory -C $(call eco_source,revision) views LAYOUT_FROM=patch BUILD=$(call eco_build,revision) \
	  BASE_BUILD=$(call eco_build,polarity) PATCH_METAL_ONLY_agnel_ed=1 FILL_DECAP_CELLS= \
	  FILL_RULES=$(abspath $(ECO_DIR))/revision/fill_rules.json ECO_FILL_LAYERS='$(METAL_ONLY_FILL)' \
	  NUM_CORES=$(NUM_CORES) -o channel-abstract -o top-route-check

.PHONY: eco-polarity eco-revision

# inside a copy: the patch stages. the base is the final database of the build that the change starts from
BASE_BUILD ?= $(abspath $(BUILD))
base_results = $(BASE_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
PATCH_DIR = $(BUILD)/patch
PATCH_METAL_ONLY_agnel_channel ?= 0
PATCH_METAL_ONLY_agnel_ed ?= 0

# new ports follow a neighbour's edge, layer and place
PATCH_PORT_BESIDE_agnel_channel = cfg_invert cfg_clear
PATCH_PORT_BESIDE_agnel_ed =
# the top takes the patched partition's abstract, unless its change is metal-only and keeps the partition
PATCH_PARTITION_LEF_agnel_ed = $(if $(filter 1,$(PATCH_METAL_ONLY_agnel_ed)),,$(abspath $(call results,agnel_channel))/agnel_channel.lef)
# the top's patch is also mapped onto its spare cells: a metal-only change applies that mapping
PATCH_SPARES_agnel_ed = --spares $(PATCH_DIR)/agnel_ed/patch_spares.json \
  --spare-list $(BASE_BUILD)/handoff/agnel_ed/agnel_ed_spares.csv
patch_file = $(if $(filter 1,$(PATCH_METAL_ONLY_$(1))),patch_spares.json,patch.json)
PATCH_SDC_agnel_channel = constraints/agnel_channel_flow.sdc
PATCH_SDC_agnel_ed = constraints/agnel_ed_flow.sdc

# the kit's fanout limit for new and changed nets, the rows searched around a new cell's place, the longest scan
# chain, the longest wire from a new driver without a repeater, the hold slack that a changed endpoint keeps on
# placement parasitics (against 0.15 ns that the flow keeps after the tree) in the sign-off modes' constraints at the
# fast corner, and the slew at a new driver's loads, 20% under the 0.75 ns limit as the flow's SLEW_MARGIN
# (doc/floorplan.rst, section Engineering changes). a metal-only change's repeaters are spare buf_4 cells, each the
# one that splits its segment best, and 250 um keeps the wire into a buffer's or an or2's input under the antenna
# ratio of 200 with no diode (trials M4 to M6 of release 1.6: 462 um into a buf_4 read 213)
patch_span = $(if $(filter 1,$(PATCH_METAL_ONLY_$(1))),250,400)
PATCH_SETTINGS = ECO_MAX_FANOUT=8 ECO_SEARCH_ROWS=6 ECO_SCAN_MAX=320 ECO_HOLD_MARGIN=0.1 \
  ECO_HOLD_MODES='func shift' ECO_HOLD_CORNER=fast ECO_SLEW_TARGET=0.6

# level, make name, prerequisites beside its synthesis
define patch_rules
$(2)-patch-compute: $(2)-synth $(3)
	@$(STAGE) $(1) patch_compute "mkdir -p $(PATCH_DIR)/$(1) && openroad -python -exit -no_splash -threads 2 \
	  flow/lib/eco_patch.py --level $(1) --base $(call base_results,$(1))/6_final.odb \
	  --synth $(call results,$(1))/1_2_yosys.v --out $(PATCH_DIR)/$(1)/patch.json $(PATCH_SPARES_$(1)) \
	  > $(PATCH_DIR)/$(1)/patch.log" \
	  $(BUILD)/$(1)/stamps/synth flow/lib/eco_patch.py $(call base_results,$(1))/6_final.odb

$(2)-patch: $(2)-patch-compute
	@$(STAGE) $(1) patch "mkdir -p $(call results,$(1)) && \
	  cp $(call base_results,$(1))/6_final.odb $(call results,$(1))/6_0_base.odb && \
	  cp $(PATCH_SDC_$(1)) $(call results,$(1))/6_0_base.sdc && \
	  $(call orfs_late,$(1)) $(PATCH_SETTINGS) ECO_REPEATER_SPAN=$(call patch_span,$(1)) ECO_PATCH=$(abspath $(PATCH_DIR))/$(1)/$(call patch_file,$(1)) \
	  ECO_METAL_ONLY=$(PATCH_METAL_ONLY_$(1)) ECO_PORT_BESIDE='$(PATCH_PORT_BESIDE_$(1))' \
	  ECO_PARTITION_LEF=$(PATCH_PARTITION_LEF_$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_patch run" \
	  $(BUILD)/$(1)/stamps/patch_compute flow/lib/eco_apply.tcl flow/lib/eco_hold.tcl flow/lib/eco_metal.tcl flow/lib/pins.tcl flow/lib/scan.tcl \
	  flow/lib/wires.tcl $(FLOW_COMMON) flow/route.mk $(sort $(PATCH_SDC_$(1)) $(wildcard constraints/$(1)_*.sdc)) \
	  $(PATCH_PARTITION_LEF_$(1))

# the route check after the patch takes the flow's route check's place, under its name, so that fill follows it
$(2)-patch-route-check: $(2)-patch
	@$(STAGE) $(1) route_check \
	  "$(call orfs_late,$(1)) RUN_SCRIPT=$(CURDIR)/flow/lib/route_check.tcl RUN_LOG_NAME_STEM=5_5_route_check run" \
	  $(BUILD)/$(1)/stamps/patch flow/lib/route_check.tcl flow/lib/extract.tcl flow/lib/annotation.tcl flow/lib/wires.tcl \
	  $(wildcard flow/$(1)/route.mk flow/$(1)/eco.mk)

.PHONY: $(2)-patch-compute $(2)-patch $(2)-patch-route-check
endef

$(eval $(call patch_rules,agnel_channel,channel,))
$(eval $(call patch_rules,agnel_ed,top,channel-abstract))

ifeq ($(LAYOUT_FROM),patch)
channel-fill: channel-patch-route-check
top-fill: top-patch-route-check
endif

# the patch computation must refuse broken inputs, and its own check must catch a change that few patterns reach
patch-negative:
	ECO_NEGATIVE_DIR=$(BUILD)/patch/negative tests/cases/eco/run.sh

.PHONY: patch-negative

# the checkout's frozen sources against release 1.4's list, and the check's negative case: a copy with one changed
# constraint must be refused by name
frozen-sources:
	scripts/frozen_sources.sh check

FROZEN_NEGATIVE = $(BUILD)/frozen_sources/negative
frozen-sources-negative:
	rm -rf $(FROZEN_NEGATIVE)
	mkdir -p $(FROZEN_NEGATIVE)
	grep -v '^#' eco/frozen/sources.sha256 | awk '{print $$2}' | xargs cp --parents -t $(FROZEN_NEGATIVE)
	echo "set_max_fanout 9 [current_design]" >> $(FROZEN_NEGATIVE)/constraints/agnel_channel_func.sdc
	! scripts/frozen_sources.sh check $(abspath $(FROZEN_NEGATIVE)) > $(FROZEN_NEGATIVE).log
	grep -q "constraints/agnel_channel_func.sdc: FAILED" $(FROZEN_NEGATIVE).log
	@echo "frozen-sources-negative: the changed constraint refused"

.PHONY: frozen-sources frozen-sources-negative
