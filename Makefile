include flow/flow.mk
include flow/handoff.mk
include flow/spares.mk
include scripts/em.mk
include scripts/rc_calibration.mk
include scripts/proofs.mk

ci:
	scripts/ci.sh

# the top's netlist where the landing checks read it, with the partition's views beside it
ci-top-synth: top-synth channel-abstract
	@mkdir -p build/ci
	cp $(call results,agnel_ed)/1_2_yosys.v build/ci/agnel_ed_synth.v

# the floorplan check must refuse a deliberately broken copy of the partition placed in ci-flow
ci-floorplan-negative: channel-global-place
	@mkdir -p build/ci
	BROKEN_DB=build/ci/agnel_channel_broken.odb openroad -exit -no_splash \
	  -db $(call results,agnel_channel)/3_3_place_gp.odb tests/cases/flow/agnel_channel_floorplan_broken.tcl
	! CHECK_GLOBAL_PLACEMENT=1 CHECK_LEVEL=agnel_channel CHECK_DB=build/ci/agnel_channel_broken.odb \
	  CHECK_NETLIST=$(call results,agnel_channel)/1_2_yosys.v FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > build/ci/agnel_channel_broken.log
	grep -q "u_pat_ram is MX, not R0" build/ci/agnel_channel_broken.log
	grep -q "ev_valid is on the north edge on Metal4" build/ci/agnel_channel_broken.log
	grep -q "chain 0 ends on , not scan_out" build/ci/agnel_channel_broken.log

# the antenna figures must be written for the placed partition's own abstract, and refused for a pin that the
# partition does not have, a pin left open, an input that reaches no gate and an output without a driver. the
# placed database is enough, because every refusal comes from the pins, nets and cells and none from the wires
LEF_ANTENNA_NEGATIVE = $(BUILD)/lef_antenna/negative
LEF_ANTENNA_PLACED = $(call results,agnel_channel)/3_3_place_gp.odb
# LEF in, case name, database
antenna_case = $(call LEF_ANTENNA,$(1),$(LEF_ANTENNA_NEGATIVE)/$(2).lef,$(3)) > $(LEF_ANTENNA_NEGATIVE)/$(2).log 2>&1

lef-antenna-negative: channel-global-place
	rm -rf $(LEF_ANTENNA_NEGATIVE)
	mkdir -p $(LEF_ANTENNA_NEGATIVE)
	VIEW_LEF=$(LEF_ANTENNA_NEGATIVE)/placed.lef FLOATING_INPUT_DB=$(LEF_ANTENNA_NEGATIVE)/floating_input.odb \
	  UNDRIVEN_OUTPUT_DB=$(LEF_ANTENNA_NEGATIVE)/undriven_output.odb openroad -exit -no_splash -threads 1 \
	  -db $(LEF_ANTENNA_PLACED) tests/cases/flow/agnel_channel_unconnected_ports.tcl > $(LEF_ANTENNA_NEGATIVE)/broken.log

	$(call antenna_case,$(LEF_ANTENNA_NEGATIVE)/placed.lef,annotated,$(LEF_ANTENNA_PLACED))
	grep -q "ANTENNAGATEAREA" $(LEF_ANTENNA_NEGATIVE)/annotated.lef

	! $(call antenna_case,tests/cases/flow/agnel_channel_renamed_pin.lef,renamed_pin,$(LEF_ANTENNA_PLACED))
	grep -q "lef_antenna: pin acc_address\[0\] of the LEF is not a port of agnel_channel" \
	  $(LEF_ANTENNA_NEGATIVE)/renamed_pin.log
	! $(call antenna_case,tests/cases/flow/agnel_channel_open_pin.lef,open_pin,$(LEF_ANTENNA_PLACED))
	grep -q "END agnel_channel inside pin acc_ack" $(LEF_ANTENNA_NEGATIVE)/open_pin.log
	! $(call antenna_case,$(LEF_ANTENNA_NEGATIVE)/placed.lef,floating_input,$(LEF_ANTENNA_NEGATIVE)/floating_input.odb)
	grep -q "lef_antenna: input pin acc_addr\[0\] reaches no cell pin with a gate area on net acc_addr\[0\]" \
	  $(LEF_ANTENNA_NEGATIVE)/floating_input.log
	! $(call antenna_case,$(LEF_ANTENNA_NEGATIVE)/placed.lef,undriven_output,$(LEF_ANTENNA_NEGATIVE)/undriven_output.odb)
	grep -q "lef_antenna: output pin acc_ack has no driver on net acc_ack" $(LEF_ANTENNA_NEGATIVE)/undriven_output.log

	@written=$$(ls $(foreach case,renamed_pin open_pin floating_input undriven_output,$(LEF_ANTENNA_NEGATIVE)/$(case).lef*) \
	  2> /dev/null); test -z "$$written" || { echo "lef-antenna-negative: written for a broken input: $$written"; exit 1; }
	@echo "lef-antenna-negative: the placed abstract annotated, four broken inputs refused"

# four-state reset simulation of both levels from RTL
reset-x:
	RESET_X_BUILD=$(BUILD)/reset_x scripts/reset_x.sh

# the reset check must refuse each level's RTL with the reset of one output register removed
RESET_X_BROKEN = $(BUILD)/reset_x/broken

reset-x-negative:
	rm -rf $(RESET_X_BROKEN)
	mkdir -p $(RESET_X_BROKEN)/agnel_ed $(RESET_X_BROKEN)/agnel_channel
	cp -r rtl $(RESET_X_BROKEN)/agnel_ed/
	patch -s -d $(RESET_X_BROKEN)/agnel_ed -p1 < tests/cases/reset_x/agnel_ed_pready_reset.patch
	! RESET_X_BUILD=$(RESET_X_BROKEN)/agnel_ed RESET_X_RTL=$(RESET_X_BROKEN)/agnel_ed/rtl \
	  scripts/reset_x.sh agnel_ed > $(RESET_X_BROKEN)/agnel_ed.log
	grep -q "^FAIL agnel_ed: pready is x" $(RESET_X_BROKEN)/agnel_ed.log
	cp -r rtl $(RESET_X_BROKEN)/agnel_channel/
	patch -s -d $(RESET_X_BROKEN)/agnel_channel -p1 < tests/cases/reset_x/agnel_channel_ev_locked_reset.patch
	! RESET_X_BUILD=$(RESET_X_BROKEN)/agnel_channel RESET_X_RTL=$(RESET_X_BROKEN)/agnel_channel/rtl \
	  scripts/reset_x.sh agnel_channel > $(RESET_X_BROKEN)/agnel_channel.log
	grep -q "^FAIL agnel_channel: ev_locked is x" $(RESET_X_BROKEN)/agnel_channel.log
	@echo "reset-x-negative: both broken copies refused"

# the bench at the other allowed values of ROTATIONS (8 and 16), each on a copy of rtl/ with the default set
BENCH_ROTATIONS_DIR = $(BUILD)/bench_rotations

bench-rotations:
	BENCH_ROTATIONS_BUILD=$(BENCH_ROTATIONS_DIR) scripts/bench_rotations.sh

# it must fail on a search that compares one shift group where two are needed, which changes no output at the
# default of 32, and refuse a copy whose default it cannot set
bench-rotations-negative:
	rm -rf $(BENCH_ROTATIONS_DIR)/negative
	mkdir -p $(BENCH_ROTATIONS_DIR)/negative
	! BENCH_ROTATIONS_BUILD=$(BENCH_ROTATIONS_DIR)/negative/one_choice \
	  BENCH_PATCH=tests/faults/upat_lock_one_choice.patch scripts/bench_rotations.sh \
	  > $(BENCH_ROTATIONS_DIR)/negative/one_choice.log
	grep -q "^FAIL r8 upat_last: BENCH FAIL" $(BENCH_ROTATIONS_DIR)/negative/one_choice.log
	grep -q "^FAIL r16 upat_last: BENCH FAIL" $(BENCH_ROTATIONS_DIR)/negative/one_choice.log
	! BENCH_ROTATIONS_BUILD=$(BENCH_ROTATIONS_DIR)/negative/default BENCH_RUNS=workload \
	  BENCH_PATCH=tests/cases/bench_rotations/default_written_otherwise.patch scripts/bench_rotations.sh \
	  > $(BENCH_ROTATIONS_DIR)/negative/default.log
	grep -q "^FAIL r8: copy not made: .*found 0 times, not once" $(BENCH_ROTATIONS_DIR)/negative/default.log
	@echo "bench-rotations-negative: the one-group search fails upat_last at 8 and 16, the unset default is refused"

.PHONY: power-breakdown ci bench-rotations bench-rotations-negative ci-top-synth ci-floorplan-negative lef-antenna-negative reset-x reset-x-negative

# shift simulation of every scan chain of LEVEL (agnel_channel or agnel_ed) on the netlist of SCAN_STAGE
SCAN_STAGE ?= 6_final
SCAN_DIR ?= $(BUILD)/scan/$(LEVEL)
scan-shift:
	python3 scripts/scan_shift.py --level $(LEVEL) --stage $(SCAN_STAGE) --results $(call results,$(LEVEL)) \
	  --partition-results $(call results,agnel_channel) --out $(SCAN_DIR)

# the shift check must refuse a copy of the partition with a chain cut, a scan enable tied low and a chain
# ending on a synchronizer
SCAN_NEGATIVE_DIR ?= $(BUILD)/scan/negative
scan-shift-negative:
	@mkdir -p $(SCAN_NEGATIVE_DIR)
	BROKEN_DB=$(SCAN_NEGATIVE_DIR)/agnel_channel_broken.odb openroad -threads 2 -exit -no_splash \
	  -db $(call results,agnel_channel)/$(SCAN_STAGE).odb tests/cases/scan/agnel_channel_broken_chains.tcl
	! python3 scripts/scan_shift.py --level agnel_channel --results $(call results,agnel_channel) \
	  --db $(SCAN_NEGATIVE_DIR)/agnel_channel_broken.odb --out $(SCAN_NEGATIVE_DIR) > $(SCAN_NEGATIVE_DIR)/scan_shift.log
	grep -q "FAIL chain 3 broken at .*/SCD, which is unconnected" $(SCAN_NEGATIVE_DIR)/scan_shift.log
	grep -q "FAIL chain 3 does not flush" $(SCAN_NEGATIVE_DIR)/scan_shift.log
	grep -q "FAIL chain 5 does not flush" $(SCAN_NEGATIVE_DIR)/scan_shift.log
	grep -q 'FAIL chain 9 ends on the synchronizer first stage u_eb_rx/u_rx_reset_sync/stage1' \
	  $(SCAN_NEGATIVE_DIR)/scan_shift.log

.PHONY: scan-shift scan-shift-negative

# flat analysis of both levels at STAGE from the flow's results: timing in every mode at the slow and fast
# corners, the clock trees at the slow corner, and utilization. with ESTIMATE=1 the databases of STAGE are
# timed with parasitics estimated from placement instead, a development path for stages without extraction
flat-timing clock-report clock-report-negative utilization: STAGE = 6_final
CHANNEL_STAGE ?= $(STAGE)
TOP_STAGE ?= $(STAGE)
REPORTS ?= $(BUILD)/reports
FLAT_WORK ?= $(BUILD)/flat
LIMITS ?= scripts/limits.tcl
level_stage = $(if $(filter agnel_channel,$(1)),$(CHANNEL_STAGE),$(TOP_STAGE))
flat_view = $(if $(filter 1,$(ESTIMATE)),$(FLAT_WORK)/$(1)_$(call level_stage,$(1)),$(call results,$(1))/$(call level_stage,$(1)))
flat_netlist = $(if $(filter 1,$(ESTIMATE)),$(call flat_view,$(1)).v,$(FLAT_WORK)/$(1)_$(call level_stage,$(1)).v)
# routed views are extracted at each corner as the flow's ECO stage does (flow/lib/extract.tcl); a session reads the
# parasitics of the corner that it times
flat_spef = $(if $(filter 1,$(ESTIMATE)),$(call flat_view,$(1)).spef,$(FLAT_WORK)/$(1)_$(call level_stage,$(1)).$${corner}.spef)
FLAT = FLAT_TOP_NETLIST=$(call flat_netlist,agnel_ed) FLAT_TOP_SPEF=$(call flat_spef,agnel_ed) \
  FLAT_CHANNEL_NETLIST=$(call flat_netlist,agnel_channel) FLAT_CHANNEL_SPEF=$(call flat_spef,agnel_channel) \
  FLAT_ESTIMATED=$(ESTIMATE) FLAT_RUN="make $@ $(MAKEOVERRIDES)"
ESTIMATED_VIEWS = mkdir -p $(FLAT_WORK) && $(foreach level,agnel_channel agnel_ed,$(if $(filter 1,$(ESTIMATE)),\
  VIEW_DB=$(call results,$(level))/$(call level_stage,$(level)).odb VIEW_OUT=$(call flat_view,$(level)) \
  FLOW_HOME=$(FLOW_HOME) openroad -threads 2 -exit -no_splash scripts/estimated_views.tcl,\
  NETLIST_DB=$(call results,$(level))/$(call level_stage,$(level)).odb NETLIST_OUT=$(call flat_netlist,$(level)) \
  openroad -threads 2 -exit -no_splash scripts/write_netlist.tcl > /dev/null && \
  EXTRACT_DB=$(call results,$(level))/$(call level_stage,$(level)).odb EXTRACT_CORNER="slow fast" \
  EXTRACT_SPEF=$(FLAT_WORK)/$(level)_$(call level_stage,$(level)).{corner}.spef \
  openroad -threads 4 -exit -no_splash flow/lib/extract.tcl > $(FLAT_WORK)/$(level)_extract.log) &&) true

# one sta session of a flat script: its summary lines are shown, its log and report kept
flat_session = $(FLAT) FLAT_LIMITS=$(4) $(3) FLAT_REPORT=$(REPORTS)/$(2).rpt FLOW_HOME=$(FLOW_HOME) \
  sta -no_splash -threads 2 -exit scripts/$(1).tcl > $(REPORTS)/$(2).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|$(1)) ' $(REPORTS)/$(2).log || { echo "FAIL $(2) gave no summary, see $(REPORTS)/$(2).log"; status=1; }

# each mode in a session of its own: a port delay with a reference pin cannot be replaced within one
flat-timing:
	@mkdir -p $(REPORTS)
	@$(ESTIMATED_VIEWS)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	  $(call flat_session,flat_timing,flat_timing_$${corner}_$${mode},FLAT_CORNER=$$corner FLAT_MODE=$$mode,$(LIMITS)); \
	done; done; exit $$status

clock-report:
	@mkdir -p $(REPORTS)
	@$(ESTIMATED_VIEWS)
	@status=0; corner=slow; $(call flat_session,clock_report,clock_report,FLAT_TRUNK_REPORT=$(REPORTS)/trunk_arrival.rpt,$(LIMITS)); \
	  exit $$status

# power by class and clock tree level from a level's sign-off power table
power-breakdown:
	@mkdir -p $(REPORTS)
	@for level in agnel_channel agnel_ed; do \
	  POWER_DB=$(BUILD)/signoff/$$level/layout/final.odb POWER_TABLE=$(BUILD)/signoff/$$level/power/instances.tsv \
	    openroad -python -exit -no_splash -threads 1 scripts/power_breakdown.py > $(REPORTS)/power_$$level.tsv || exit 1; \
	  grep -v "^\[" $(REPORTS)/power_$$level.tsv; \
	done

# the clock report must refuse the same trees held to limits that no tree can meet
NEGATIVE = $(REPORTS)/negative
UNREACHABLE = tests/cases/flow/limits_unreachable.tcl
clock-report-negative:
	@mkdir -p $(NEGATIVE)
	@$(ESTIMATED_VIEWS)
	@status=0; corner=slow; $(call flat_session,clock_report,negative/clock_report,FLAT_TRUNK_REPORT=$(NEGATIVE)/trunk_arrival.rpt,$(UNREACHABLE)); \
	  test $$status -ne 0
	! grep -q "^FAIL clock report .*not run" $(NEGATIVE)/clock_report.log
	grep -Eq "^FAIL trunk arrival u_ch0/.* limit <= 0\.0( |$$)" $(NEGATIVE)/clock_report.log
	grep -Eq "^FAIL partition pin spread .* limit <= -1\.0( |$$)" $(NEGATIVE)/clock_report.log
	grep -Eq "^FAIL clk_core skew block .* limit <= -1\.0( |$$)" $(NEGATIVE)/clock_report.log
	grep -Eq "^FAIL clk_rx3 insertion .* limit <= 0\.0( |$$)" $(NEGATIVE)/clock_report.log
	grep -Eq "^FAIL clk_core flops behind a gate .* limit >= 1\.01( |$$)" $(NEGATIVE)/clock_report.log
	@echo "clock-report-negative: refused as it must be"

# both levels, each in a session of its own; a report only, which fails only when it cannot run
CHANNEL_DB ?= $(call results,agnel_channel)/$(CHANNEL_STAGE).odb
TOP_DB ?= $(call results,agnel_ed)/$(TOP_STAGE).odb
util_session = UTIL_LEVEL=$(1) UTIL_DB=$(2) UTIL_REPORT=$(REPORTS)/utilization_$(1).rpt UTIL_RUN="make $@ $(MAKEOVERRIDES)" \
  openroad -threads 2 -exit -no_splash scripts/utilization.tcl || status=1
utilization:
	@mkdir -p $(REPORTS)
	@status=0; $(call util_session,agnel_channel,$(CHANNEL_DB)); $(call util_session,agnel_ed,$(TOP_DB)); exit $$status

.PHONY: flat-timing clock-report clock-report-negative utilization

# the same flat timing and clock report with the fill in the extraction as grounded metal, against the reports
# without it (scripts/fill_ground.tcl). the extraction of sign-off and of the flow does not see fill
GROUNDED = 6_final_grounded_fill
fill-effect:
	@mkdir -p $(REPORTS)
	@$(foreach level,agnel_channel agnel_ed,GROUND_DB=$(call results,$(level))/6_final.odb \
	  GROUND_OUT=$(call results,$(level))/$(GROUNDED).odb openroad -threads 1 -exit -no_splash scripts/fill_ground.tcl \
	  > $(REPORTS)/fill_ground_$(level).log 2>&1 || { echo "FAIL fill effect: $(level) not grounded"; exit 1; } &&) true
	@$(MAKE) --no-print-directory -k flat-timing clock-report STAGE=$(GROUNDED) REPORTS=$(REPORTS)/fill_effect \
	  FLAT_WORK=$(FLAT_WORK)/fill_effect > $(REPORTS)/fill_effect.log 2>&1 || true
	@$(MAKE) --no-print-directory fill-effect-compare

# the comparison's status is its own, not that of a pipe into tee
FILL_EFFECT_WITHOUT ?= $(REPORTS)
FILL_EFFECT_GROUNDED ?= $(REPORTS)/fill_effect
FILL_EFFECT_REPORT ?= $(REPORTS)/fill_effect.rpt
fill-effect-compare:
	@mkdir -p $(dir $(FILL_EFFECT_REPORT))
	@python3 scripts/fill_effect.py $(FILL_EFFECT_WITHOUT) $(FILL_EFFECT_GROUNDED) > $(FILL_EFFECT_REPORT); \
	  status=$$?; cat $(FILL_EFFECT_REPORT); exit $$status

# the comparison must refuse a target missed with the fill grounded and a report set without its clock report
fill-effect-negative:
	! python3 scripts/fill_effect.py tests/cases/fill_effect/without tests/cases/fill_effect/grounded > /dev/null
	! python3 scripts/fill_effect.py tests/cases/fill_effect/without tests/cases/flow > /dev/null
	! $(MAKE) --no-print-directory fill-effect-compare FILL_EFFECT_WITHOUT=tests/cases/fill_effect/without \
	  FILL_EFFECT_GROUNDED=tests/cases/fill_effect/grounded FILL_EFFECT_REPORT=$(BUILD)/fill_effect_negative.rpt > /dev/null
	@echo "fill-effect-negative: a missed target and a missing report refused, also through fill-effect-compare"

.PHONY: fill-effect fill-effect-compare fill-effect-negative

# density of every layer over the whole layout and in every 800 um window, from the kit's density deck
density-report:
	@mkdir -p $(REPORTS)
	@status=0; for level in agnel_channel agnel_ed; do \
	  python3 scripts/density_windows.py $(BUILD)/$$level/results/ihp-sg13g2/$$level/base/6_final.gds $$level \
	    $(BUILD)/density/$$level $(REPORTS)/density_$$level.rpt | tail -n 1 || status=1; done; exit $$status

# the report must refuse a layout below the minimums (tests/cases/density/make_sparse.py writes it)
density-report-negative:
	! python3 scripts/density_windows.py tests/cases/density/sparse.gds sparse $(BUILD)/density/negative \
	  $(BUILD)/density/negative.rpt > /dev/null
	grep -q "^FAIL density windows sparse: Activ windows, Activ, GatPoly, TopMetal1" $(BUILD)/density/negative.rpt
	@echo "density-report-negative: a layout below the minimums refused"

.PHONY: density-report density-report-negative

# the README's picture of the routed top: partitions, log srams, corridor cells and the clk_core trunk
layout-picture:
	rm -f runs/agnel_ed_layout.png
	PICTURE_DB=$(call results,agnel_ed)/6_final.odb PICTURE_FILE=runs/agnel_ed_layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -gui scripts/layout_picture.tcl
	test -s runs/agnel_ed_layout.png

.PHONY: layout-picture

# the top's global route again with the log srams' tie cells beside their pins, and without the move at the same
# thread count for reference (runs/agnel_ed_global_route.rst, section Tie cells of the log SRAMs). a probe: it
# writes no database, and fails when either route gives no final congestion line
PROBE_DIR = $(REPORTS)/sram_tie_probe
tie_probe = PROBE_DB=$(call results,agnel_ed)/5_1_grt.odb PROBE_MOVE=$(1) PROBE_REPORT=$(PROBE_DIR)/move_$(1).rpt \
  PROBE_ADJUSTMENTS="$$(sed -n 's/^export ROUTING_LAYER_ADJUSTMENTS = //p' flow/agnel_ed/config.mk)" \
  openroad -threads 4 -exit -no_splash scripts/sram_tie_probe.tcl > $(PROBE_DIR)/move_$(1).log 2>&1
sram-tie-probe:
	@mkdir -p $(PROBE_DIR)
	$(call tie_probe,0)
	$(call tie_probe,1)
	@for move in 0 1; do cat $(PROBE_DIR)/move_$$move.rpt; \
	  grep -A9 'Final congestion report' $(PROBE_DIR)/move_$$move.log | grep -E '^Total ' \
	    || { echo "FAIL sram-tie-probe: no final congestion line in $(PROBE_DIR)/move_$$move.log"; exit 1; }; \
	  grep -E 'Total wirelength' $(PROBE_DIR)/move_$$move.log; done

.PHONY: sram-tie-probe

# workload activity of LEVEL at STAGE (4_cts, 5_1_grt or 6_final) from a gate-level run of the bench, and the power
# of that stage at the typical corner with it. the top runs flat with the partition's netlist of POWER_CHANNEL_STAGE,
# and its estimate counts each partition at the partition's own estimate of STAGE, so that one runs first.
# the cells' liberty is the flow platform's, which sign-off reads; POWER_LIBERTY=kit reads the kit's newer copy
POWER_CHANNEL_STAGE ?= $(STAGE)
power-activity:
	POWER_BUILD=$(BUILD) POWER_CHANNEL_STAGE=$(POWER_CHANNEL_STAGE) POWER_JOBS=3 scripts/power_activity.sh $(LEVEL) $(STAGE)

POWER_LIBERTY ?= platform
POWER_THREADS ?= 3
power-estimate:
	POWER_BUILD=$(BUILD) POWER_THREADS=$(POWER_THREADS) POWER_LIBERTY=$(POWER_LIBERTY) FLOW_HOME=$(FLOW_HOME) \
	  scripts/power_estimate.sh $(LEVEL) $(STAGE)

# the estimate must refuse an activity that leaves most of the partition's pins unannotated
POWER_NEGATIVE = $(BUILD)/power_estimate/negative
power-estimate-negative:
	rm -rf $(POWER_NEGATIVE)
	mkdir -p $(POWER_NEGATIVE)/power_estimate/agnel_channel/$(STAGE)
	ln -s $(abspath $(BUILD))/agnel_channel $(POWER_NEGATIVE)/agnel_channel
	head -2000 $(BUILD)/power_estimate/agnel_channel/$(STAGE)/activity.tsv \
	  > $(POWER_NEGATIVE)/power_estimate/agnel_channel/$(STAGE)/activity.tsv
	! POWER_BUILD=$(POWER_NEGATIVE) POWER_THREADS=$(POWER_THREADS) FLOW_HOME=$(FLOW_HOME) scripts/power_estimate.sh agnel_channel $(STAGE) \
	  > $(POWER_NEGATIVE)/power_estimate.log 2>&1
	grep -q "only [0-9.]* % of pins annotated" $(POWER_NEGATIVE)/power_estimate.log
	@echo "power-estimate-negative: refused as it must be"

.PHONY: power-activity power-estimate power-estimate-negative
