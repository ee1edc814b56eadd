source [file join $::env(FLOW_LIB) .. outline.tcl]
source $::env(FLOW_LIB)/macros.tcl

# the channels between stacked partitions and the margins are routing space: no cell outside the corridor
set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $outline(corridor) corridor_west - corridor_east -
foreach {x0 x1} [list [$core xMin] [microns_to_dbu $corridor_west] [microns_to_dbu $corridor_east] [$core xMax]] {
  odb::dbBlockage_create $block $x0 [$core yMin] $x1 [$core yMax]
}

# the log srams' pin edges face east: keep the rows along them 40 um off so that their pins route
foreach name {u_log_lo_ram u_log_hi_ram} {
  set box [[find_macro "*/$name"] getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + [microns_to_dbu 40.0]}] [$box yMax]
}

