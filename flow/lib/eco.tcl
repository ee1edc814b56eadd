# ECO on the routed design, in the router's own session (POST_DETAIL_ROUTE_TCL), ahead of fill.
# the routed wires are extracted and timed at every corner. the resizer then mends slew and capacitance with the
# stage's margins, and setup or hold if either is negative; only new and resized cells are legalised, and the
# router routes again what changed.
#
# it runs in the router's session because the router here cannot take its own wires back from a database: an
# ECO read from 5_2_route.odb met DRT-1010 ("non-orthogonal wire") on nets at the srams' off-grid pins, and with
# those nets cleared, 205,621 violations in its first pass, from the wires' lost extensions and patches
set block [ord::get_db_block]
set slew_margin $::env(SLEW_MARGIN)
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : $slew_margin}]

proc eco_extract {stem} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$stem.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# misses as the flow counts them: slew and capacitance at every corner, worst setup and hold slack
proc eco_misses {when} {
  sta::find_timing
  set misses [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]]
  utl::info FLW 851 "$when: slew pins [dict get $misses slew], capacitance pins [dict get $misses capacitance],\
 setup [dict get $misses setup] ns, hold [dict get $misses hold] ns"
  return $misses
}

proc eco_clean {misses} {
  return [expr {[dict get $misses slew] == 0 && [dict get $misses capacitance] == 0
    && [dict get $misses setup] >= 0.0 && [dict get $misses hold] >= 0.0}]
}

eco_extract 5_2_eco_in
set misses [eco_misses "routed"]

# every cell as routed, by master
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# repair_design runs whatever the counts above: with its margin it also takes pins within that margin of their
# limit, which sign-off's own extraction can put over it (run P8: four pins at 2.607 ns against 2.507 that the
# flow's extraction left under the limit)
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {[dict get $misses setup] < 0.0} {
  repair_timing -setup -setup_margin 0.0 -skip_pin_swap
}
if {[dict get $misses hold] < 0.0} {
  repair_timing -hold -hold_margin 0.02 -allow_setup_violations
}

# only new and resized cells may move while they are legalised
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {[llength $changed] > 0} {
  detailed_placement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
utl::info FLW 853 "[llength $changed] cells added or resized: [lrange $changed 0 19]"

if {[llength $changed] == 0} {
  if {![eco_clean $misses]} {
    utl::error FLW 854 "the resizer changed nothing, and the misses above remain"
  }
  utl::info FLW 852 "nothing to mend"
} else {
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt
  # rerouted nets can break the antenna rule again
  if {[repair_antennas]} {
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
      -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt
  }
  utl::info FLW 856 "placement violations after the ECO: [check_placement -verbose]"
  eco_extract 5_2_eco_out
  eco_misses "after the ECO"
}
