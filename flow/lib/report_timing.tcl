# setup after placement: the slow corner binds every setup path
set report_file $::env(REPORTS_DIR)/3_timing_slow.rpt
estimate_parasitics -placement
with_output_to_variable setup {
  report_wns -max
  report_tns -max
  report_checks -path_delay max -scenes slow -format end -group_path_count 20
  report_checks -path_delay max -scenes slow -group_path_count 3 -endpoint_path_count 1 \
    -fields {fanout capacitance slew} -format full_clock_expanded
}

# endpoints within half a nanosecond of failing, by the unit that holds them
with_output_to_variable endpoints {
  report_checks -path_delay max -scenes slow -format end -group_path_count 100000 -slack_max 0.5
}
array set critical {}
array set failing {}
array set worst {}
foreach line [split $endpoints \n] {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((VIOLATED|MET)\)} $line -> pin slack]} {
    set parts [split $pin /]
    set unit [expr {[llength $parts] > 2 ? [lindex $parts 0] : "(level)"}]
    incr critical($unit)
    if {$slack < 0} {
      incr failing($unit)
    }
    if {![info exists worst($unit)] || $slack < $worst($unit)} {
      set worst($unit) $slack
    }
  }
}
set summary "\nsetup endpoints by unit: under 0.5 ns, failing, worst slack\n"
foreach unit [lsort [array names critical]] {
  set count [expr {[info exists failing($unit)] ? $failing($unit) : 0}]
  append summary [format "%-20s %6d %6d %8.2f\n" $unit $critical($unit) $count $worst($unit)]
}

set file [open $report_file w]
puts $file $setup$summary
close $file
utl::info FLW 761 [join [lrange [split [string trim $setup] \n] 0 1] ", "]
