# hand-off views of both levels: GDS, LEF, Liberty a corner, netlist, SPEF and SDC
HANDOFF = $(BUILD)/handoff

TOP_VIEW = $(call orfs,agnel_ed) RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=6_final \
  VIEW_SDC=constraints/agnel_ed_flow.sdc CORNERS=$(1) RUN_LOG_NAME_STEM=abstract_$(1) run
top-abstract: top-finish
	@$(STAGE) agnel_ed abstract "$(call TOP_VIEW,slow) && $(call TOP_VIEW,typ) && $(call TOP_VIEW,fast)" \
	  $(BUILD)/agnel_ed/stamps/finish flow/lib/abstract.tcl $(top_SDC)

define handoff_level
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp $(call results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call results,$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	cp $(call results,$(1))/$(1)_slow.lib $(call results,$(1))/$(1)_typ.lib $(call results,$(1))/$(1)_fast.lib \
	  $(HANDOFF)/$(1)/
	NETLIST_DB=$(call results,$(1))/6_final.odb NETLIST_OUT=$(HANDOFF)/$(1)/$(1).v \
	  openroad -threads 2 -exit -no_splash scripts/write_netlist.tcl > /dev/null
	cp $(call results,$(1))/6_final.spef $(HANDOFF)/$(1)/$(1).spef
	cp constraints/$(1)_func.sdc constraints/$(1)_shift.sdc $(HANDOFF)/$(1)/
endef

views: channel-abstract top-abstract
	$(call handoff_level,agnel_channel)
	$(call handoff_level,agnel_ed)
	@echo "hand-off views in $(HANDOFF)"

# every level from its sources to GDS, then the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

.PHONY: top-abstract views signoff
