source [file join [file dirname [info script]] flat_design.tcl]

# root buffer of the top's ungated tree, as the trunk script names it
set trunk_tap [setting TRUNK_TAP clk_trunk_tap_ungated]

# latest arrival of the rising edge from the clock's port, ns
proc arrival {pin clock} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\d+ \S+ [v^]max (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> name kind] || $name ne $clock} {
        continue
      }
      if {$kind ne "prop"} {
        error "$clock is not propagated at [get_full_name $pin]"
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > $latest} {
        set latest $time
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "$clock does not reach [get_full_name $pin]"
  }
  return $latest
}

proc level_of {name} {
  if {[regexp {^(u_ch\d)/} $name -> partition]} {
    return $partition
  }
  return top
}

# {level {name arrival ...}} over register and sram clock pins
proc sink_arrivals {clock} {
  set found {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    dict lappend found [level_of $name] $name [arrival $pin $clock]
  }
  if {[dict size $found] == 0} {
    error "$clock reaches no register"
  }
  return $found
}

proc spread {arrivals} {
  set times [dict values $arrivals]
  return [list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

set corner slow
set mode func

if {[catch {

load_limits
set report_file [setting FLAT_REPORT]
set trunk_file [setting FLAT_TRUNK_REPORT]
read_corner $corner
link_flat
set unannotated [read_parasitics]
read_mode $mode
annotation_result $unannotated "$corner/$mode"

# the tree's budgets are nominal delays, so the derates that timing adds are removed
unset_timing_derate
# this sta crashes when a pin's arrival is read before any search, so one runs first
worst_slack -max

# regional gates: two in each partition, two at the top
set gates {}
foreach inst [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp_*"] {
  dict set gates [get_full_name $inst] $inst
}
set per_level {}
foreach name [dict keys $gates] {
  dict lappend per_level [level_of $name] $name
}
foreach level [concat $::partitions top] {
  if {![dict exists $per_level $level] || [llength [dict get $per_level $level]] != 2} {
    error "[dict size $gates] regional gates found, not two in each partition and two at the top"
  }
}

# trunk arrival at the gates and the ungated tap
set trunk {}
foreach name [lsort [dict keys $gates]] {
  set pin [get_pins -of_objects [dict get $gates $name] -filter "lib_pin_name == CLK"]
  dict set trunk $name [list CLK [arrival $pin clk_core]]
}
dict for {name entry} $trunk {
  judge "trunk arrival $name" [lindex $entry 1] <= $limit(trunk_arrival) ns
}
set tap [get_cells -quiet $trunk_tap]
if {[llength $tap] == 1} {
  set tap_input [get_pins -of_objects $tap -filter "direction == input"]
  if {[llength $tap_input] != 1} {
    error "$trunk_tap has [llength $tap_input] inputs, not one"
  }
  set entry [list [get_property $tap_input lib_pin_name] [arrival $tap_input clk_core]]
  dict set trunk $trunk_tap $entry
  judge "trunk arrival $trunk_tap" [lindex $entry 1] <= $limit(trunk_arrival) ns
} else {
  result FAIL "trunk arrival $trunk_tap" "no such cell" "<= $limit(trunk_arrival)" "ungated tap at the top"
}

# the timer keeps no arrival at a hierarchical pin, so a partition pin's is taken at the nearest load behind it
set pin_arrivals {}
foreach partition $::partitions {
  set net [sta::Term_net [sta::Pin_term [get_pins $partition/clk_core]]]
  set times {}
  foreach load [sta::net_load_pins $net] {
    if {[string match $partition/* [get_full_name $load]]} {
      lappend times [arrival $load clk_core]
    }
  }
  if {[llength $times] == 0} {
    error "$partition/clk_core has no load inside the partition"
  }
  dict set pin_arrivals $partition [list [tcl::mathfunc::min {*}$times] [llength $times]]
}
set pin_times [lmap entry [dict values $pin_arrivals] {lindex $entry 0}]
set pin_spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
judge "partition pin spread" $pin_spread <= $limit(partition_pin_spread) ns

# clk_core sinks: insertion and skew
set core_sinks [sink_arrivals clk_core]
set all_core {}
set levels {}
foreach level [concat $::partitions top] {
  if {![dict exists $core_sinks $level]} {
    error "clk_core reaches no register in $level"
  }
  set all_core [dict merge $all_core [dict get $core_sinks $level]]
  dict set levels $level [spread [dict get $core_sinks $level]]
}
lassign [spread $all_core] core_count core_min core_max
judge "clk_core insertion" $core_max <= $limit(core_insertion) ns
foreach partition $::partitions {
  lassign [dict get $levels $partition] count earliest latest
  judge "clk_core skew $partition" [expr {$latest - $earliest}] <= $limit(partition_skew) ns "$count sinks"
}
judge "clk_core skew block" [expr {$core_max - $core_min}] <= $limit(block_skew) ns "$core_count sinks"

# clk_rx of each lane
set lanes {}
foreach lane {0 1 2 3} {
  set sinks [sink_arrivals clk_rx$lane]
  set merged {}
  dict for {level arrivals} $sinks {
    set merged [dict merge $merged $arrivals]
  }
  lassign [spread $merged] count earliest latest
  dict set lanes $lane [list $count $earliest $latest [lsort [dict keys $sinks]]]
  judge "clk_rx$lane insertion" $latest <= $limit(rx_insertion) ns
  judge "clk_rx$lane skew" [expr {$latest - $earliest}] <= $limit(rx_skew) ns "$count sinks"
}

# clk_core flops behind a regional gate
set flops {}
foreach cell [all_registers -cells -clock clk_core] {
  if {[string match sg13g2_* [get_property $cell ref_name]]} {
    dict set flops [get_full_name $cell] [level_of [get_full_name $cell]]
  }
}
set behind {}
dict for {name inst} $gates {
  set output [get_pins -of_objects $inst -filter "lib_pin_name == GCLK"]
  foreach cell [get_fanout -from $output -flat -only_cells -trace_arcs all] {
    set cell_name [get_full_name $cell]
    if {[dict exists $flops $cell_name]} {
      dict set behind $cell_name 1
    }
  }
}
set share [expr {double([dict size $behind]) / [dict size $flops]}]
judge "clk_core flops behind a gate" $share >= $limit(gated_share) "" "[dict size $behind] of [dict size $flops]"

# reports
set run [run_description "clock report" $corner $mode]
append run "Arrivals are the latest arrival of the rising edge at the pin, counted from the clock's port (driven by\n"
append run "the constraints' sg13g2_buf_4) with the constraints' derates removed. Skew is the latest less the earliest\n"
append run "arrival over the clock pins of the registers and srams of the clock.\n"

set table "\n[format {%-44s %-5s %10s %10s} {regional gate or tap} pin {arrival ns} {limit ns}]\n"
dict for {name entry} $trunk {
  append table [format "%-44s %-5s %10.3f %10.2f\n" $name {*}$entry $limit(trunk_arrival)]
}
if {![dict exists $trunk $trunk_tap]} {
  append table "the ungated tap $trunk_tap is not in the netlist\n"
}
set file [open $trunk_file w]
puts $file "clk_core trunk arrival\n\n$run$table"
close $file

set body "\n[format {%-8s %10s %8s} partition {arrival ns} loads]\n"
dict for {partition entry} $pin_arrivals {
  append body [format "%-8s %10.3f %8d\n" $partition {*}$entry]
}
append body "a partition pin's arrival is that of its earliest load inside the partition\n"
append body "\n[format {%-8s %8s %10s %10s %10s} {clk_core} sinks {min ns} {max ns} {skew ns}]\n"
dict for {level entry} $levels {
  lassign $entry count earliest latest
  append body [format "%-8s %8d %10.3f %10.3f %10.3f\n" $level $count $earliest $latest [expr {$latest - $earliest}]]
}
append body [format "%-8s %8d %10.3f %10.3f %10.3f\n" block $core_count $core_min $core_max [expr {$core_max - $core_min}]]
append body "\n[format {%-8s %8s %10s %10s %10s  %s} lane sinks {min ns} {max ns} {skew ns} levels]\n"
dict for {lane entry} $lanes {
  lassign $entry count earliest latest where
  append body [format "%-8s %8d %10.3f %10.3f %10.3f  %s\n" clk_rx$lane $count $earliest $latest \
    [expr {$latest - $earliest}] [join $where {, }]]
}
append body "\nclk_core flops behind a regional gate, srams not counted\n"
foreach level [concat $::partitions top] {
  set total 0
  set gated 0
  dict for {name where} $flops {
    if {$where eq $level} {
      incr total
      incr gated [dict exists $behind $name]
    }
  }
  append body [format "%-8s %6d of %6d  %5.1f%%\n" $level $gated $total [expr {100.0 * $gated / max(1, $total)}]]
}

set file [open $report_file w]
puts $file "clk_core and clk_rx trees\n\n$run\n[join $::results \n]\n$table$body"
close $file

} message]} {
  result FAIL "clock report" "not run" "" $message
}

finish clock_report $corner $mode
