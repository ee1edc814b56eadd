# metal fill of a routed level, ahead of finishing. reads 5_route.odb (the route check's result) and writes
# 6_1_fill.odb, with the fill as the database's fill shapes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_LIB)/wires.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# the rows' gaps take decap cells first, whose active area and poly lift the level's Activ density to the kit's
# minimum where the plain fill cells leave it short. plain cells take only the gaps too narrow for a decap. a
# metal-only change runs the stage with FILL_DECAP_CELLS empty, which keeps the cells in the rows as they are
if {$::env(FILL_DECAP_CELLS) ne ""} {
  set db [ord::get_db]
  set decap_width [tcl::mathfunc::min {*}[lmap name $::env(FILL_DECAP_CELLS) {[$db findMaster $name] getWidth}]]
  set gap_cells [lmap name $::env(FILL_CELLS) {
    expr {[[$db findMaster $name] getWidth] < $decap_width ? $name : [continue]}
  }]
  remove_fillers
  filler_placement [concat $::env(FILL_DECAP_CELLS) $gap_cells]
  global_connect
  set decaps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_DECAP_CELLS)} {
      incr decaps
    }
  }
  utl::info FLW 905 "fill: $decaps decap cells in the rows' gaps"
  utl::info FLW 906 "placement violations after the decap cells: [check_placement -verbose]"
}

set routing_layers [lmap layer [$tech getLayers] {
  expr {[$layer getType] eq "ROUTING" ? $layer : [continue]}
}]

# density_fill keeps its spacing from special wires but not from obstructions, so the keep-outs are the wires of
# a special net of their own, which is removed once the fill is in
set keepout [odb::dbNet_create $block FILL_KEEPOUT]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]

proc keepout_box {layer xlo ylo xhi yhi margin} {
  odb::dbSBox_create $::keepout_wire $layer [expr {$xlo - $margin}] [expr {$ylo - $margin}] \
    [expr {$xhi + $margin}] [expr {$yhi + $margin}] NONE
}

# clock nets under a non-default rule (the trunk, its balance stages and the tree roots): no fill beside them on
# their own layer, nor over or under them on the layers next to it
set clock_spacing [expr {round($::env(FILL_CLOCK_SPACING) * $dbu)}]
set clock_overlap [expr {round($::env(FILL_CLOCK_OVERLAP) * $dbu)}]
set clock_nets 0
set clock_boxes 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr clock_nets
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer xlo ylo xhi yhi
    set index [lsearch -exact $routing_layers $layer]
    if {$index < 0} {
      continue
    }
    keepout_box $layer $xlo $ylo $xhi $yhi $clock_spacing
    incr clock_boxes
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour >= 0 && $neighbour < [llength $routing_layers]} {
        keepout_box [lindex $routing_layers $neighbour] $xlo $ylo $xhi $yhi $clock_overlap
      }
    }
  }
}
utl::info FLW 901 "fill keep-out: $clock_boxes shapes of $clock_nets non-default-rule nets"

# the ports' pins, which density_fill does not see on a port without a wire (paddr[0] at the top)
set pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      keepout_box [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
      incr pins
    }
  }
}
utl::info FLW 909 "fill keep-out: $pins port pin shapes"

# lanes for the supply straps that the level above runs across this one, each as wide as the strap
set die [$block getDieArea]
if {[info exists ::env(FILL_STRAP_LANES)] && $::env(FILL_STRAP_LANES) ne ""} {
  lassign $::env(FILL_STRAP_LANES) layer_name offset pitch width
  set layer [$tech findLayer $layer_name]
  set lanes 0
  for {set center $offset} {$center * $dbu < [$die yMax]} {set center [expr {$center + $pitch}]} {
    set y [expr {round($center * $dbu)}]
    set half [expr {round($width * $dbu / 2)}]
    keepout_box $layer [$die xMin] [expr {$y - $half}] [$die xMax] [expr {$y + $half}] 0
    incr lanes
  }
  utl::info FLW 902 "fill keep-out: $lanes strap lanes on $layer_name from $offset um at $pitch um"
}

# macros whose own fill on a layer the level must not meet, each kept clear over its whole outline
if {[info exists ::env(FILL_MACRO_KEEPOUT)] && $::env(FILL_MACRO_KEEPOUT) ne ""} {
  foreach {master_name layer_name} $::env(FILL_MACRO_KEEPOUT) {
    set layer [$tech findLayer $layer_name]
    set macros 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master_name} {
        set box [$inst getBBox]
        keepout_box $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
        incr macros
      }
    }
    if {$macros == 0} {
      utl::error FLW 907 "fill keep-out: no instance of $master_name"
    }
    utl::info FLW 908 "fill keep-out: $macros instances of $master_name on $layer_name"
  }
}

# fill inside the area that the level's abstract covers
set area [$block get$::env(FILL_AREA)Area]
density_fill -rules $::env(FILL_RULES) -area [lmap value [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]] {
  expr {$value / double($dbu)}
}]
odb::dbNet_destroy $keepout

# fill per layer, as a share of the die
set die_area [expr {double([$die dx]) * [$die dy]}]
foreach layer $routing_layers {
  set count($layer) 0
  set covered($layer) 0.0
}
foreach fill [$block getFills] {
  set layer [$fill getTechLayer]
  set rect [$fill getRect]
  incr count($layer)
  set covered($layer) [expr {$covered($layer) + double([$rect dx]) * [$rect dy]}]
}
foreach layer $routing_layers {
  utl::info FLW 903 [format "fill %-10s %7d shapes, %5.2f%% of the die" [$layer getName] $count($layer) \
    [expr {100 * $covered($layer) / $die_area}]]
}
if {[llength [$block getFills]] == 0} {
  utl::error FLW 904 "density_fill placed no fill"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
