EM_LEVELS = $(or $(LEVEL),agnel_channel agnel_ed)
EM_REPORTS ?= $(BUILD)/reports
EM_THREADS ?= 4
EM_SUPPLY ?= 1.2
EM_SRAM_LIBS = $(foreach cell,RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(cell)_typ_1p20V_25C.lib)
em_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(EM_SRAM_LIBS) \
  $(if $(filter agnel_ed,$(1)),$(call results,agnel_channel)/agnel_channel_typ.lib)

# level, grid currents folder, activity, report
em_check = openroad -python -no_splash -threads $(EM_THREADS) scripts/em.py --level $(1) \
  --db $(call results,$(1))/6_final.odb --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  --grid VDD=$(2)/VDD.current.csv VSS=$(2)/VSS.current.csv --spef $(call results,$(1))/6_final.typ.spef \
  --liberty $(call em_liberty,$(1)) --sdc constraints/$(1)_func.sdc --activity $(3) --supply $(EM_SUPPLY) \
  --report $(4)

# current density of the supply grid from sign-off's grid currents, and of the clock nets and strongest data
# drivers from the typical extraction and the activity of make power-activity STAGE=6_final, for LEVEL or both
em:
	@mkdir -p $(EM_REPORTS)
	@status=0; $(foreach level,$(EM_LEVELS),\
	  $(call em_check,$(level),$(BUILD)/signoff/$(level)/ir,$(BUILD)/power_estimate/$(level)/6_final/activity.tsv,$(EM_REPORTS)/em_$(level).rpt) \
	    > $(EM_REPORTS)/em_$(level).log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL|em) ' $(EM_REPORTS)/em_$(level).log \
	    || { echo "FAIL em $(level) gave no verdict, see $(EM_REPORTS)/em_$(level).log"; status=1; };) \
	exit $$status

# the check must refuse a grid with one segment over its limit, a row that lies on no shape, an unparsed row,
# missing grid currents, a missing activity and data nets toggling far beyond the workload, all on the
# partition's layout
EM_NEGATIVE = $(BUILD)/em/negative
EM_CHANNEL_IR = $(BUILD)/signoff/agnel_channel/ir
EM_CHANNEL_ACTIVITY = $(BUILD)/power_estimate/agnel_channel/6_final/activity.tsv
em_refused = ! $(call em_check,agnel_channel,$(EM_NEGATIVE)/$(1),$(2),$(EM_NEGATIVE)/$(1).rpt) > $(EM_NEGATIVE)/$(1).log 2>&1

em-negative:
	rm -rf $(EM_NEGATIVE)
	mkdir -p $(foreach case,over_limit unmatched unparsed no_grid no_activity fast_data,$(EM_NEGATIVE)/$(case))
	cp tests/cases/em/agnel_channel_VDD_over_limit.csv $(EM_NEGATIVE)/over_limit/VDD.current.csv
	cp tests/cases/em/agnel_channel_VDD_unmatched.csv $(EM_NEGATIVE)/unmatched/VDD.current.csv
	cp tests/cases/em/agnel_channel_VDD_unparsed.csv $(EM_NEGATIVE)/unparsed/VDD.current.csv
	for case in over_limit unmatched unparsed no_activity fast_data; do \
	  cp $(EM_CHANNEL_IR)/VSS.current.csv $(EM_NEGATIVE)/$$case/ || exit 1; done
	cp $(EM_CHANNEL_IR)/VDD.current.csv $(EM_NEGATIVE)/no_activity/
	cp $(EM_CHANNEL_IR)/VDD.current.csv $(EM_NEGATIVE)/fast_data/
	awk -f tests/cases/em/fast_data.awk $(EM_CHANNEL_ACTIVITY) > $(EM_NEGATIVE)/fast_data.tsv

	$(call em_refused,over_limit,$(EM_CHANNEL_ACTIVITY))
	grep -q "^FAIL em agnel_channel: worst ratio [0-9.]* above 1.0 (supply, Metal1, VDD " $(EM_NEGATIVE)/over_limit.log
	$(call em_refused,unmatched,$(EM_CHANNEL_ACTIVITY))
	grep -q "^FAIL em agnel_channel: 1 rows of the grid currents match no shape" $(EM_NEGATIVE)/unmatched.log
	$(call em_refused,unparsed,$(EM_CHANNEL_ACTIVITY))
	grep -q "^FAIL em agnel_channel: .*VDD.current.csv:4: unparsed line" $(EM_NEGATIVE)/unparsed.log
	$(call em_refused,no_grid,$(EM_CHANNEL_ACTIVITY))
	grep -q "^FAIL em agnel_channel: missing grid currents .*no_grid/VDD.current.csv" $(EM_NEGATIVE)/no_grid.log
	$(call em_refused,no_activity,$(EM_NEGATIVE)/no_activity/activity.tsv)
	grep -q "^FAIL em agnel_channel: missing activity" $(EM_NEGATIVE)/no_activity.log
	$(call em_refused,fast_data,$(EM_NEGATIVE)/fast_data.tsv)
	grep -q "^FAIL em agnel_channel: worst ratio [0-9.]* above 1.0 (data, " $(EM_NEGATIVE)/fast_data.log
	@echo "em-negative: six broken inputs refused"

.PHONY: em em-negative
