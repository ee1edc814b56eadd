include flow/flow.mk
include flow/handoff.mk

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

.PHONY: ci ci-top-synth ci-floorplan-negative reset-x reset-x-negative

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

