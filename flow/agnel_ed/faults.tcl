# the top's last routing faults, in the finishing session ahead of its report (PRE_FINAL_REPORT_TCL).
# the ECO stage leaves what the router could not clear within its passes, all among a few nets (run T5: five
# Metal5 shorts over the log srams). those nets lose their wires and are routed again, up to three rounds, each
# round on the faults that the last one reported. the database is read from its file and has not been
# extracted in this session, so the router keeps the other wires as they are.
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

source $::env(FASTROUTE_TCL)
set round_report $::env(REPORTS_DIR)/6_faults_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set faulty [faulty_nets $block $report]
  if {[dict size $faulty] == 0} {
    break
  }
  dict for {name net} $faulty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 863 "round $round: [dict size $faulty] nets in the router's faults routed again: [dict keys $faulty]"
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $round_report
  set report $round_report
}
utl::info FLW 864 "routing faults left: [dict size [faulty_nets $block $report]] nets"
