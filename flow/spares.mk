# spare cells of both levels for the hand-off, from the database of SPARE_STAGE
SPARE_STAGE ?= 6_final
SPARE_LIST_DIR ?= $(BUILD)/handoff
spare_list = SPARE_LIST_DB=$(call results,$(1))/$(SPARE_STAGE).odb SPARE_LIST_OUT=$(SPARE_LIST_DIR)/$(1)/$(1)_spares.csv \
  openroad -threads 1 -exit -no_splash flow/lib/spare_list.tcl

spare-list:
	$(call spare_list,agnel_channel)
	$(call spare_list,agnel_ed)

# insertion must refuse a region that its group would overfill, and the list must refuse a spare flop on a
# clock, a spare input left open and a spare gate without dont_touch
SPARES_NEGATIVE = $(BUILD)/spares/negative
SPARES_NEGATIVE_DB ?= $(call results,agnel_channel)/3_3_place_gp.odb
SPARE_FAULTS = "free spare spare_control_0_flop has input CLK on no spare tie" \
  "free spare spare_lock_0_nand2 has input A on no spare tie" "free spare spare_hist_pos_0_mux2 is not dont_touch"

spares-negative: channel-global-place
	rm -rf $(SPARES_NEGATIVE)
	mkdir -p $(SPARES_NEGATIVE)
	! FLOW_LIB=flow/lib openroad -threads 1 -exit -no_splash -db $(SPARES_NEGATIVE_DB) \
	  tests/cases/flow/agnel_channel_spares_crowded.tcl > $(SPARES_NEGATIVE)/crowded.log 2>&1
	grep -q "FLW-0927\] spare region control cannot take its group" $(SPARES_NEGATIVE)/crowded.log

	BROKEN_DB=$(SPARES_NEGATIVE)/broken.odb openroad -threads 1 -exit -no_splash -db $(SPARES_NEGATIVE_DB) \
	  tests/cases/flow/agnel_channel_spares_broken.tcl > $(SPARES_NEGATIVE)/broken.log 2>&1
	! SPARE_LIST_DB=$(SPARES_NEGATIVE)/broken.odb SPARE_LIST_OUT=$(SPARES_NEGATIVE)/broken.csv \
	  openroad -threads 1 -exit -no_splash flow/lib/spare_list.tcl > $(SPARES_NEGATIVE)/broken_list.log 2>&1
	@for fault in $(SPARE_FAULTS); do grep -qF "$$fault" $(SPARES_NEGATIVE)/broken_list.log \
	  || { echo "spares-negative: not reported: $$fault"; exit 1; }; done
	test ! -e $(SPARES_NEGATIVE)/broken.csv
	@echo "spares-negative: the overfilled region and the three broken spares refused"

.PHONY: spare-list spares-negative
