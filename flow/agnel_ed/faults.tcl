# the top's last routing faults, in the finishing session ahead of its report (PRE_FINAL_REPORT_TCL).
# the ECO stage's router takes every wire back from the database and writes it anew. in run T5 it left the
# clk_core trunk's non-default-rule nets and one balance net open, and five Metal5 shorts over the log srams.
# here every clock net, and every net that the ECO's routing report names, loses its wires and is routed again
# from its guides, up to three rounds, each on the faults that the last one reported. this session reads the
# database from its file and runs no extraction, so the router keeps the other wires as they are.
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
if {![file isfile $report]} {
  utl::error FLW 861 "no report of the ECO stage's routing at $report"
}

proc faulty_nets {block report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set faulty [dict create]
  foreach {- names} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 862 "the router's report names net $name, which the design does not have"
      }
      if {![$net isSpecial]} {
        dict set faulty [$net getName] $net
      }
    }
  }
  return $faulty
}

# the finishing step clears the routing stages' variables, so the router's pass limit is given here: the
# same twelve passes as the top's detailed routing (route.mk)
set end_iteration 12
set round_report $::env(REPORTS_DIR)/6_faults_drc.rpt

set clocks 0
set rerouted [faulty_nets $block $report]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
    dict set rerouted [$net getName] $net
    incr clocks
  }
}
for {set round 1} {$round <= 3} {incr round} {
  if {[dict size $rerouted] == 0} {
    break
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 863 "round $round: [dict size $rerouted] nets routed again from their guides ($clocks clock nets)"
  detailed_route -droute_end_iter $end_iteration -verbose 1 -output_drc $round_report
  set clocks 0
  set rerouted [faulty_nets $block $round_report]
}
utl::info FLW 864 "routing faults left: [dict size [faulty_nets $block $round_report]] nets"
