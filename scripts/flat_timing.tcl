source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]

if {[catch {

load_limits
set report_file [setting FLAT_REPORT]
read_corner $corner
link_flat
set unannotated [read_parasitics]
read_mode $mode

annotation_result $unannotated "$corner/$mode"

# slack and worst paths of each check
set paths ""
foreach {check side name} {setup max setup_slack hold min hold_slack} {
  set worst [worst_slack -$side]
  if {$worst > 1e30} {
    result FAIL "$check slack $corner/$mode" "no paths" ">= $limit($name) ns"
    continue
  }
  set total [total_negative_slack -$side]
  set failing [sta::endpoint_violation_count $side]
  judge "$check slack $corner/$mode" $worst >= $limit($name) ns \
    [format "TNS %.3f ns, %d failing endpoints" $total $failing]

  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends {list [$end slack] [$end pin]}]]
  append paths "\n$check: the worst [expr {min(5, [llength $ranked])}] endpoints, each with its worst path\n"
  foreach item [lrange $ranked 0 4] {
    # the body runs in a scope of its own and swallows its errors, so it gets values and its text is checked
    with_output_to_variable path [list report_checks -path_delay $side -to [lindex $item 1] \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3]
    if {![regexp {slack \((MET|VIOLATED)\)} $path]} {
      error "no $check path to [get_full_name [lindex $item 1]]: $path"
    }
    append paths $path
  }
}

set file [open $report_file w]
puts $file "[run_description "flat timing" $corner $mode]\n[join $::results \n]"
puts $file $paths
close $file

} message]} {
  result FAIL "flat timing $corner/$mode" "not run" "" $message
}

finish flat_timing $corner $mode
