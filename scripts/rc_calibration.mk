# wire figures for the flow's estimates from a routed build of both levels (runs/rc_calibration.rst)
RC_BUILD ?= $(BUILD)
RC_SOURCE ?= the build in $(RC_BUILD)
RC_WORK ?= $(BUILD)/rc_calibration
RC_OUT ?= flow/lib/set_rc.tcl
RC_LEVELS = agnel_channel agnel_ed
rc_results = $(RC_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
rc_partition_lib = $(if $(filter agnel_ed,$(1)),$(call rc_results,agnel_channel)/agnel_channel_slow.lib)
# level, mode, database, constraints, output, further settings
rc_session = env CALIBRATE_MODE=$(2) CALIBRATE_DB=$(call rc_results,$(1))/$(3).odb \
  CALIBRATE_SDC=$(call rc_results,$(1))/$(4).sdc CALIBRATE_PARTITION_LIB=$(call rc_partition_lib,$(1)) \
  CALIBRATE_OUT=$(5) $(6) FLOW_HOME=$(FLOW_HOME) openroad -threads 4 -exit -no_splash flow/lib/calibrate_rc.tcl
rc_levels = $(foreach level,$(RC_LEVELS),--level $(level) $(call rc_results,$(level)) \
  $(RC_WORK)/$(level).steiner.spef "$(RC_WORK)/$(level).global_route_{pass}.spef")
PLATFORM_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Steiner lengths of the tree's database and global route lengths, then the fit
rc-calibration:
	@mkdir -p $(RC_WORK)
	$(foreach level,$(RC_LEVELS),\
	  $(call rc_session,$(level),steiner,4_cts,4_cts,$(RC_WORK)/$(level).steiner.spef) \
	    > $(RC_WORK)/$(level).steiner.log 2>&1 && \
	  $(call rc_session,$(level),global_route_lengths,5_1_grt,5_1_grt,"$(RC_WORK)/$(level).global_route_{pass}.spef") \
	    > $(RC_WORK)/$(level).global_route.log 2>&1 &&) true
	python3 scripts/calibrate_rc.py derive $(rc_levels) --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  --extract-tcl flow/lib/extract.tcl --out $(RC_OUT) --report $(RC_WORK)/calibration.txt \
	  --command "make rc-calibration" --source "$(RC_SOURCE)"

# the tree's database on placement parasitics with the platform's figures and with RC_OUT, against its routed
# database before the ECO stage and the final one, at the slow corner; and the global route's estimate
rc-effect:
	@mkdir -p $(RC_WORK)
	$(foreach level,$(RC_LEVELS),\
	  $(call rc_session,$(level),pins,4_cts,4_cts,$(RC_WORK)/$(level).platform.pins,CALIBRATE_RC=$(PLATFORM_RC)) \
	    > $(RC_WORK)/$(level).platform.log 2>&1 && \
	  $(call rc_session,$(level),pins,4_cts,4_cts,$(RC_WORK)/$(level).calibrated.pins,CALIBRATE_RC=$(RC_OUT)) \
	    > $(RC_WORK)/$(level).calibrated.log 2>&1 && \
	  $(call rc_session,$(level),pins,5_2_route,5_route,$(RC_WORK)/$(level).routed.pins,\
	    CALIBRATE_SPEF=$(call rc_results,$(level))/5_4_eco_in.slow.spef) > $(RC_WORK)/$(level).routed.log 2>&1 && \
	  $(call rc_session,$(level),pins,6_final,6_final,$(RC_WORK)/$(level).final.pins,\
	    CALIBRATE_SPEF=$(call rc_results,$(level))/6_final.slow.spef) > $(RC_WORK)/$(level).final.log 2>&1 && \
	  $(call rc_session,$(level),global_route,5_1_grt,5_1_grt,$(RC_WORK)/$(level).global_route_platform.spef,\
	    CALIBRATE_RC=$(PLATFORM_RC)) > $(RC_WORK)/$(level).global_route_platform.log 2>&1 && \
	  $(call rc_session,$(level),global_route,5_1_grt,5_1_grt,$(RC_WORK)/$(level).global_route_calibrated.spef,\
	    CALIBRATE_RC=$(RC_OUT)) > $(RC_WORK)/$(level).global_route_calibrated.log 2>&1 && \
	  python3 scripts/calibrate_rc.py compare --estimate platform $(RC_WORK)/$(level).platform.pins \
	    --estimate calibrated $(RC_WORK)/$(level).calibrated.pins --routed routed $(RC_WORK)/$(level).routed.pins \
	    --routed final $(RC_WORK)/$(level).final.pins --report $(RC_WORK)/$(level).effect.txt > /dev/null && \
	  python3 scripts/calibrate_rc.py nets --estimate platform $(RC_WORK)/$(level).global_route_platform.spef \
	    --estimate calibrated $(RC_WORK)/$(level).global_route_calibrated.spef \
	    --extracted $(call rc_results,$(level))/5_4_eco_in.slow.spef \
	    --report $(RC_WORK)/$(level).global_route_nets.txt > /dev/null &&) true
	@cat $(foreach level,$(RC_LEVELS),$(RC_WORK)/$(level).effect.txt $(RC_WORK)/$(level).global_route_nets.txt)

# the fit must refuse a missing Steiner file, an extraction with a broken resistor line and a routed wire on a
# via that no LEF or DEF defines, and write no figures for any of them. it reads rc-calibration's work files
RC_NEGATIVE = $(RC_WORK)/negative
rc_negative_levels = --level agnel_channel $(RC_NEGATIVE)/$(1) $(2) "$(RC_WORK)/agnel_channel.global_route_{pass}.spef"
rc_negative = python3 scripts/calibrate_rc.py derive $(1) --tech-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --extract-tcl flow/lib/extract.tcl --out $(RC_NEGATIVE)/$(2).tcl --report $(RC_NEGATIVE)/$(2).txt \
  --command "make rc-calibration-negative" --source "the negative case $(2)" > $(RC_NEGATIVE)/$(2).log 2>&1

rc-calibration-negative:
	rm -rf $(RC_NEGATIVE)
	mkdir -p $(RC_NEGATIVE)/resistor $(RC_NEGATIVE)/via
	ln -s $(abspath $(call rc_results,agnel_channel))/6_final.def $(RC_NEGATIVE)/resistor/6_final.def
	awk 'broken == 0 && previous == "*RES" { sub(/ [^ ]+ *$$/, ""); broken = 1 } { previous = $$0; print }' \
	  $(call rc_results,agnel_channel)/6_final.typ.spef > $(RC_NEGATIVE)/resistor/6_final.typ.spef
	sed '0,/ Via1_YY$$/s// Via1_BROKEN/' $(call rc_results,agnel_channel)/6_final.def > $(RC_NEGATIVE)/via/6_final.def
	ln -s $(abspath $(call rc_results,agnel_channel))/6_final.typ.spef $(RC_NEGATIVE)/via/6_final.typ.spef

	! $(call rc_negative,$(call rc_negative_levels,resistor,$(RC_NEGATIVE)/missing.spef),missing)
	grep -q "calibrate_rc: FAIL no file $(RC_NEGATIVE)/missing.spef" $(RC_NEGATIVE)/missing.log
	! $(call rc_negative,$(call rc_negative_levels,resistor,$(RC_WORK)/agnel_channel.steiner.spef),resistor)
	grep -q "calibrate_rc: FAIL .*6_final.typ.spef:[0-9]*: resistor" $(RC_NEGATIVE)/resistor.log
	! $(call rc_negative,$(call rc_negative_levels,via,$(RC_WORK)/agnel_channel.steiner.spef),via)
	grep -q "calibrate_rc: FAIL .*6_final.def:[0-9]*: unknown via Via1_BROKEN" $(RC_NEGATIVE)/via.log

	@written=$$(ls $(RC_NEGATIVE)/*.tcl 2> /dev/null); test -z "$$written" || \
	  { echo "rc-calibration-negative: figures written for a broken input: $$written"; exit 1; }
	@echo "rc-calibration-negative: a missing file, a broken resistor and an unknown via refused"

.PHONY: rc-calibration rc-effect rc-calibration-negative
