# fill within the core, which the abstract's obstructions cover, and clear of the lanes where the top runs its
# TopMetal2 straps across the partition (4 um wide, kept 0.5 um wider each side)
export FILL_AREA = Core
export FILL_STRAP_LANES := TopMetal2 $(shell tclsh $(FLOW_DIR)/outline.tcl partition_strap_lanes) 5.0
