# hand-off views of both levels: GDS (filled), spare list, LEF, Liberty, netlists, SPEF a corner, SDC a mode, and the top's clock reports
HANDOFF = $(BUILD)/handoff
HANDOFF_LOGS = $(BUILD)/handoff_logs
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
EXTRACT_SCRIPT ?= flow/lib/extract.tcl

TOP_VIEW = $(call view_extract,agnel_ed,$(1)) && $(call orfs,agnel_ed) RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=6_final \
  VIEW_SDC=constraints/agnel_ed_flow.sdc CORNERS=$(1) RUN_LOG_NAME_STEM=abstract_$(1) run
top-abstract: top-finish
	@$(STAGE) agnel_ed abstract "$(call TOP_VIEW,slow) && $(call TOP_VIEW,typ) && $(call TOP_VIEW,fast)" \
	  $(BUILD)/agnel_ed/stamps/finish flow/lib/abstract.tcl flow/lib/extract.tcl $(top_SDC)

# a clock report that misses a target is handed off as it stands, with its verdict in the manifest. one that
# did not run to its end stops the hand-off
views: channel-abstract top-abstract
	@$(MAKE) --no-print-directory clock-report || echo "views: make clock-report failed, so the hand-off checks that its report ran to its end"
	@$(MAKE) --no-print-directory handoff

handoff_fail = { echo "handoff: $(1)"; exit 1; }
level_views = $(1).gds $(1)_spares.csv $(1).lef $(1).v $(1)_supply.v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)
CLOCK_REPORTS = trunk_arrival.rpt clock_report.rpt

# level, liberty of its macros without the corner suffix
define handoff_level
	mkdir -p $(HANDOFF)/$(1)
	cp $(call results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(call results,$(1))/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(call results,$(1))/$(1)_$(corner).lib) $(HANDOFF)/$(1)/
	NETLIST_DB=$(call results,$(1))/6_final.odb NETLIST_OUT=$(HANDOFF)/$(1)/$(1).v \
	  NETLIST_SUPPLY_OUT=$(HANDOFF)/$(1)/$(1)_supply.v \
	  openroad -threads 2 -exit -no_splash scripts/write_netlist.tcl > $(HANDOFF_LOGS)/$(1)_netlist.log \
	  || $(call handoff_fail,$(1) netlists not written (log $(HANDOFF_LOGS)/$(1)_netlist.log))
	$(foreach corner,$(VIEW_CORNERS),EXTRACT_DB=$(call results,$(1))/6_final.odb EXTRACT_CORNER=$(corner) \
	  EXTRACT_SPEF=$(HANDOFF)/$(1)/$(1)_$(corner).spef openroad -threads 4 -exit -no_splash $(EXTRACT_SCRIPT) \
	  > $(HANDOFF_LOGS)/$(1)_extract_$(corner).log || $(call handoff_fail,$(1) $(corner) extraction failed (log $(HANDOFF_LOGS)/$(1)_extract_$(corner).log)) ;)
	$(foreach mode,$(VIEW_MODES),SDC_DB=$(call results,$(1))/6_final.odb SDC_SOURCE=constraints/$(1)_$(mode).sdc \
	  SDC_SPEF=$(HANDOFF)/$(1)/$(1)_CORNER.spef SDC_MACROS="$(2)" SDC_OUT=$(HANDOFF)/$(1)/$(1)_$(mode).sdc \
	  openroad -threads 2 -exit -no_splash scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_sdc_$(mode).log \
	  || $(call handoff_fail,$(1) $(mode) constraints not written (log $(HANDOFF_LOGS)/$(1)_sdc_$(mode).log)) ;)
endef

# the hand-off alone, from what BUILD already holds. it runs no flow stage
handoff:
	@test -f $(EXTRACT_SCRIPT) || $(call handoff_fail,no extraction script $(EXTRACT_SCRIPT))
	@for report in $(CLOCK_REPORTS); do test -s $(REPORTS)/$$report \
	  || $(call handoff_fail,no $(REPORTS)/$$report: run make clock-report first); done
	@grep -Eq '^clock_report \S+: ' $(REPORTS)/clock_report.log \
	  || $(call handoff_fail,the clock report in $(REPORTS) did not run to its end: run make clock-report again)
	@for database in $(foreach level,agnel_channel agnel_ed,$(call results,$(level))/6_final.odb); do \
	  test $(REPORTS)/trunk_arrival.rpt -nt $$database \
	  || $(call handoff_fail,the clock report in $(REPORTS) is older than $$database: run make clock-report again); done
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call handoff_level,agnel_channel,)
	$(call handoff_level,agnel_ed,$(abspath $(call results,agnel_channel))/agnel_channel)
	$(MAKE) --no-print-directory spare-list SPARE_LIST_DIR=$(HANDOFF) > $(HANDOFF_LOGS)/spares.log \
	  || $(call handoff_fail,spare lists not written (log $(HANDOFF_LOGS)/spares.log))
	cp $(addprefix $(REPORTS)/,$(CLOCK_REPORTS)) $(HANDOFF)/agnel_ed/
	FILL_LOGS="$(foreach level,agnel_channel agnel_ed,$(level)=$(BUILD)/$(level)/logs/ihp-sg13g2/$(level)/base/6_1_fill.log)" \
	  scripts/handoff_manifest.sh $(HANDOFF) $(REPORTS)/clock_report.log \
	  $(addprefix agnel_channel/,$(call level_views,agnel_channel)) \
	  $(addprefix agnel_ed/,$(call level_views,agnel_ed) $(CLOCK_REPORTS))
	@echo "hand-off views in $(HANDOFF), listed in $(HANDOFF)/manifest.txt"

# every level from its sources to GDS, then the sign-off command and the project's own checks
signoff:
	scripts/signoff.sh

.PHONY: top-abstract views handoff signoff
