# ECO stage on the routed design, between detailed routing and finishing.
# the router's output before fill (5_2_route.odb) is extracted, in a session of its own, and timed at every
# corner. the resizer then mends slew and capacitance with the stage's margins, and setup or hold if either is
# negative; only new and resized cells are legalised, global route updates the guides of the nets that
# changed, their wires are cleared, and the router routes them again among the others. the fill goes in, and the
# result is written as 5_route.odb, which finishing reads; the router's output stays as it was, so the stage can
# run again from it.
#
# extraction drops the wires' patches and extensions in the database it runs on. in the design that is to be
# routed again this gave DRT-1010 ("non-orthogonal wire") at the srams' off-grid pins and 205,621 violations in
# the router's first pass, and in run P10, where the ECO ran in the router's session, 9,775 minimum-area faults
# at sign-off on nets that the ECO never touched. so extraction runs apart, on the database as read, and the
# figures after the ECO are taken only once the result is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set slew_margin $::env(SLEW_MARGIN)
set cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : $slew_margin}]

# extraction in a session of its own, from a database file; this session reads the result
proc eco_extract {db stem} {
  set spef $::env(RESULTS_DIR)/$stem.spef
  set script $::env(RESULTS_DIR)/$stem.tcl
  set stream [open $script w]
  puts $stream [list read_db $db]
  puts $stream "define_process_corner -ext_model_index 0 X"
  puts $stream [list extract_parasitics -ext_model_file $::env(RCX_RULES)]
  puts $stream [list write_spef $spef]
  close $stream
  exec openroad -exit -no_splash -threads $::env(NUM_CORES) $script > $::env(LOG_DIR)/$stem.log 2>@1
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

eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_4_eco_in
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
  utl::info FLW 852 "nothing to mend: the routed design goes to finishing as it is"
} else {
  # every net on a changed cell loses its wires and is routed again
  set touched [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  utl::info FLW 855 "[dict size $touched] nets routed again"
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  utl::info FLW 857 "antenna violations after the ECO: [check_antennas]"
}

filler_placement $::env(FILL_CELLS)
global_connect
utl::info FLW 856 "placement violations after the ECO: [check_placement -verbose]"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the figures after the ECO, on the written result
if {[llength $changed] > 0} {
  eco_extract $::env(RESULTS_DIR)/5_route.odb 5_4_eco_out
  eco_misses "after the ECO"
}
