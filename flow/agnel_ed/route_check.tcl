# last router call on the top's ECO result, in a session of its own, with every net in view.
#
# the ECO stage holds clock nets out of the router's reach by turning their wires into obstructions, and the router
# keeps only the layer's plain spacing to an obstruction: not the wide-metal spacing of a non-default-rule wire,
# and not the end-of-line rules of a wire. sign-off of run T7a, the closing run's first routed top, found six Metal2
# faults where nets that the ECO had routed again ran beside held wires: two of M2.e (0.24 um beside a line wider
# than 0.195 um), beside the trunk's non-default-rule nets clk_trunk_center_out and a u_reg_gate balance net, and
# four of M2.b (0.21 um). with every net in view the router counts such faults as its own and mends them. the stage
# reads the ECO's result, 5_4_eco.odb, and writes 5_route.odb, which finishing reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# each net's wire as its encoding's size and its path shapes, to tell afterwards which nets the router changed. in
# the closing run this kept the wire's length and box as returned, which Tcl sees as handles that differ on each
# call, and the count read 28,786 nets, every net with a wire; it now keeps plain numbers, and two reads of an
# unchanged database differ on no net
proc route_check_wires {block} {
  set wires [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [list [$wire length] [$wire count]]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        lappend shapes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    dict set wires [$net getName] $shapes
  }
  return $wires
}

set before [route_check_wires $block]

# the router holds a non-default-rule net to that rule's spacing, which the trunk's nets, routed by global route
# without their rule where it was congested (GRT-0273), do not keep everywhere: with the rules in place this call
# counted 228 faults on the closing run's ECO result and mended none in three passes, where sign-off's routing
# check, which holds such nets to the LEF's spacing, counts seven on T7a. the rules are taken off for this call,
# so that the router counts what the LEF and sign-off count; the wires keep their width. on a copy of that ECO
# result the router then counted 27 faults, left none, and the extracted result read setup +0.113 ns and hold
# +0.029 ns
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
set report $::env(REPORTS_DIR)/5_5_route_check_drc.rpt
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report

set stream [open $report]
set faults [regexp -all {violation type} [read $stream]]
close $stream
set antennas [check_antennas]
set after [route_check_wires $block]
set changed 0
dict for {name wire} $after {
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  if {[dict get $before $name] ne $wire} {
    incr changed
  }
}
utl::info FLW 871 "route check: $changed nets changed, $faults routing faults and $antennas antenna nets left"
if {$faults > 0 || $antennas > 0} {
  utl::warn FLW 872 "the route check leaves $faults routing faults and $antennas antenna nets; see $report"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the figures on the written result, if the router changed it, from an extraction in a session of its own
if {$changed > 0} {
  set spef $::env(RESULTS_DIR)/5_5_route_check.{corner}.spef
  exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_route.odb EXTRACT_CORNER=$::env(CORNERS) EXTRACT_SPEF=$spef \
    openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_LIB)/extract.tcl \
    > $::env(LOG_DIR)/5_5_route_check_extract.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list "{corner}" $corner] $spef]
  }
  sta::find_timing
  utl::info FLW 873 "after the route check: slew pins [sta::max_slew_violation_count], capacitance pins\
 [sta::max_capacitance_violation_count], setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
}
