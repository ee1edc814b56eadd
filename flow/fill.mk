# metal fill and decap cells after the route check (flow/lib/fill.tcl, doc/floorplan.rst, section Fill)
export FILL_RULES = $(FLOW_LIB)/fill_rules.json
export FILL_DECAP_CELLS = sg13g2_decap_8 sg13g2_decap_4
# the clock nets under a non-default rule keep fill 1 um beyond its own spacing on their layer, and 0.5 um clear of
# their outline on the layers next to it
export FILL_CLOCK_SPACING = 1.0
export FILL_CLOCK_OVERLAP = 0.5
-include $(LEVEL_DIR)/fill.mk
