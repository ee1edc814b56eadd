set project [file normalize [file join [file dirname [info script]] ..]]
set partitions {u_ch0 u_ch1 u_ch2 u_ch3}
set results {}
set failures 0

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default ne ""} {
    return $default
  }
  error "$name is not set"
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} {
    error "$name: no file $path"
  }
  return $path
}

# one summary line a target
proc result {status name figure limit {note ""}} {
  set line [format "%-4s %-44s %12s   limit %-10s %s" $status $name $figure [expr {$limit eq "" ? "-" : $limit}] $note]
  lappend ::results [string trimright $line]
  if {$status ne "PASS"} {
    incr ::failures
  }
  puts [string trimright $line]
}

proc judge {name figure relation limit unit {note ""}} {
  set met [expr "$figure $relation $limit"]
  result [expr {$met ? "PASS" : "FAIL"}] $name [string trim [format "%.3f %s" $figure $unit]] "$relation $limit" $note
}

proc annotation_result {unannotated run} {
  if {[llength $unannotated] > 0} {
    result FAIL "parasitics $run" "[llength $unannotated] drivers" "0" "not annotated, first [lindex $unannotated 0]"
  } else {
    result PASS "parasitics $run" "0 drivers" "0" "not annotated"
  }
}

# run inputs for the report heads
proc run_description {what corner mode} {
  set text "$what of agnel_ed with its four partitions, flat, at the $corner corner in $mode mode\n"
  if {[info exists ::env(FLAT_RUN)]} {
    append text "run $::env(FLAT_RUN)\n"
  }
  if {![catch {exec git -C $::project rev-parse --short HEAD} commit]} {
    append text "commit $commit\n"
  }
  append text "constraints [file join constraints agnel_ed_$mode.sdc]\n"
  lassign $::partition_exceptions sdc applied
  foreach exception $applied {
    append text "  for each lane clock, from [file join constraints [file tail $sdc]]: $exception\n"
  }
  foreach file $::liberty_files {
    append text "liberty $file\n"
  }
  foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_CHANNEL_NETLIST FLAT_CHANNEL_SPEF} {
    append text "[string tolower [string range $name 5 end]] [file normalize [setting $name]]\n"
  }
  if {[setting FLAT_ESTIMATED 0] eq "1"} {
    append text "parasitics estimated from placement: development figures, not for sign-off\n"
  }
  return $text
}

proc finish {script corner mode} {
  set run "$script $corner/$mode"
  if {[setting FLAT_ESTIMATED 0] eq "1"} {
    set run "$run, parasitics estimated from placement for development"
  }
  if {$::failures > 0} {
    puts "$run: $::failures of [llength $::results] targets missed or not checked"
    exit 1
  }
  puts "$run: all [llength $::results] targets met"
  exit 0
}

# liberty of one corner, cells and srams only. the partitions are timed from their netlist.
#
# the cells' liberty is the flow platform's copy ($FLOW_HOME/platforms/ihp-sg13g2/lib), which the flow builds with
# and sign-off times with; the srams' is the kit's (libs.ref/sg13g2_sram), as in both. the kit's own copy of the
# cells' liberty (libs.ref/sg13g2_stdcell/lib) is a later revision (0.1.4 against 0.1.3) with slower cells: read
# from it, the closing run's flat timing missed setup by 0.143 ns inside the partitions, on a path that the
# partition's sign-off met by 0.078 ns, for 0.20 ns more delay over its 27 cells (runs/closure.rst)
proc read_corner {corner} {
  set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  if {![info exists ::env(FLOW_HOME)]} {
    error "FLOW_HOME is not set: the cells' liberty is the flow platform's"
  }
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set suffix [dict get {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}
    typ {typ_1p20V_25C typ_1p20V_25C}} $corner]
  lassign $suffix cells srams
  set files [list $platform/sg13g2_stdcell_$cells.lib]
  foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend files $library/sg13g2_sram/lib/${sram}_$srams.lib
  }
  foreach file $files {
    if {![file isfile $file]} {
      error "no liberty $file"
    }
    read_liberty $file
  }
  set ::liberty_files $files
}

# flat link, every leaf a liberty cell
proc link_flat {} {
  read_verilog [input_file FLAT_TOP_NETLIST]
  read_verilog [input_file FLAT_CHANNEL_NETLIST]
  if {![link_design -no_black_boxes agnel_ed] || ![sta::network_is_linked]} {
    error "agnel_ed does not link"
  }
  foreach partition $::partitions {
    set inst [get_cells -quiet $partition]
    if {[llength $inst] != 1 || ![get_property $inst is_hierarchical]} {
      error "$partition is not linked to the partition's netlist"
    }
  }
  set unlinked {}
  set leaves [sta::network_leaf_instances]
  foreach inst $leaves {
    if {[sta::Instance_liberty_cell $inst] eq "NULL"} {
      lappend unlinked [get_full_name $inst]
    }
  }
  if {[llength $unlinked] > 0} {
    error "[llength $unlinked] instances without a liberty cell, first [lindex $unlinked 0]"
  }
  puts "linked agnel_ed flat: [llength $leaves] leaf instances"
}

# the top's parasitics go first: a partition's boundary nets join the top's only when they are read after it,
# and all of them before the first timing query
proc read_parasitics {} {
  set top [input_file FLAT_TOP_SPEF]
  set channel [input_file FLAT_CHANNEL_SPEF]
  read_spef $top
  foreach partition $::partitions {
    read_spef -path $partition $channel
  }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set counts {}
  set listed {}
  foreach line [split [string trim $annotation] \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      dict set counts $kind $count
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      lappend listed $pin
    } elseif {![regexp {^  \S+$} $line]} {
      error "unparsed parasitic annotation line: $line"
    }
  }
  if {[dict size $counts] != 2} {
    error "parasitic annotation report without both counts"
  }

  # unloaded drivers need no parasitics
  set missing {}
  foreach name $listed {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend missing $name
      continue
    }
    set net [sta::Pin_net $pin]
    if {$net eq "NULL" && [sta::Pin_is_top_level_port $pin]} {
      set net [sta::Term_net [sta::Pin_term $pin]]
    }
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]] > 0} {
      lappend missing $name
    }
  }
  puts "parasitics: $top, $channel under [join $::partitions {, }]"
  puts "parasitics: [dict get $counts unannotated] drivers without, [dict get $counts {partially unannotated}] in part"
  return $missing
}

# constraints of one mode, trees built
proc read_mode {mode} {
  set ::clock_tree_built 1
  set sdc [file join $::project constraints agnel_ed_$mode.sdc]
  if {![file isfile $sdc]} {
    error "no constraints $sdc"
  }
  uplevel #0 [list source $sdc]
  partition_exceptions $mode
}

# the partitions' crossings between clk_rx and clk_core lie wholly inside them, so the top's constraints
# cannot name them. their exceptions are taken from the partition's constraints of the mode and applied to
# each lane's clock. exceptions from the partition's reset ports need no copy, because flat those paths
# start at the top's reset ports, which the top's constraints bound
proc partition_exceptions {mode} {
  set sdc [file join $::project constraints agnel_channel_$mode.sdc]
  if {![file isfile $sdc]} {
    error "no constraints $sdc"
  }
  set file [open $sdc]
  set lines [split [read $file] \n]
  close $file
  set applied {}
  foreach line $lines {
    set line [string trim $line]
    if {![regexp {^set_(max_delay|min_delay|false_path|multicycle_path|clock_groups)\M} $line] ||
        [string first get_clocks $line] < 0} {
      continue
    }
    if {![regexp {^(set_max_delay [0-9.]+ -ignore_clock_latency|set_false_path -hold) -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]$} \
        $line -> command from to]} {
      error "unparsed exception in $sdc: $line"
    }
    foreach lane {0 1 2 3} {
      set lane_clocks [list clk_rx clk_rx$lane]
      {*}$command -from [get_clocks [string map $lane_clocks $from]] -to [get_clocks [string map $lane_clocks $to]]
    }
    lappend applied "$command $from to $to"
  }
  if {[llength $applied] == 0} {
    error "no exceptions between clocks in $sdc"
  }
  set ::partition_exceptions [list $sdc $applied]
}

proc load_limits {} {
  set file [setting FLAT_LIMITS [file join $::project scripts limits.tcl]]
  if {![file isfile $file]} {
    error "no limits file $file"
  }
  uplevel #0 [list source $file]
  puts "limits: $file"
}
