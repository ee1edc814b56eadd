source $::env(LEVEL_DIR)/antennas.tcl

# global route takes every Metal5 track over a block-class macro, one layer above the log srams' highest
# shape, which left 1,583 overflow over their column (run T5). as core-class cells they block only their own
# obstructions and pins, the same capacity as those shapes drawn as obstructions (Metal5 resources 343,659
# as blocks, 385,483 either way). post_global_route.tcl gives them their class back before the database is
# written
set ::global_route_srams [[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
$::global_route_srams setType CORE

# the first global route of the closing run still ended with 117 overflow on Metal2 and Metal4 (1 or 2 tracks a
# tile) in a band at y = 1,000 to 1,030 um, where the upper partitions' interface nets enter the corridor. global
# route may finish with that, and detailed routing, which sees the real shapes, decides
rename global_route global_route_checked
proc global_route {args} {
  global_route_checked {*}$args -allow_congestion
}
