include flow/flow.mk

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

.PHONY: ci ci-top-synth ci-floorplan-negative
