# brings the top's own clk_core trees to the partitions' leaf latency, after the tree is built.
# the trunk feeds the partitions' clock pins and, at its center, the ungated tap and the two regional gates.
# a partition's flops see its clock pin's arrival plus the partition's own tree, which its slow view gives
# as min_clock_tree_path and max_clock_tree_path on clk_core. each top tree whose flops arrive early is
# delayed by a chain of buffers ahead of its root, one buffer at a time, until it is within half a buffer
# of that target. the figures come from the placement parasitics at the slow corner.

set balance_cell sg13g2_buf_2
# delay cells take the bulk of a long gap in few stages. unloaded at the slow corner dlygate4sd3_1 gives
# about 0.54 ns and dlygate4sd1_1 0.18 ns against 0.08 ns for buf_2, each within 8% of buf_2's ratio
# between the slow and fast corners. a stage is taken only where the gap is longer than its step with wire
set balance_stages {sg13g2_dlygate4sd3_1 0.9 sg13g2_dlygate4sd1_1 0.35}
set balance_max_buffers 24
set ::balance_block [ord::get_db_block]
set ::balance_buffers {}

# the partition's own clk_core latency at the slow corner: mean of the rise values of its two arcs
proc balance_partition_latency {} {
  set path [file join $::env(PARTITION_DIR) agnel_channel_slow.lib]
  if {![file isfile $path]} {
    utl::error FLW 821 "no slow view of the partition at $path"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  if {![regexp {pin\("clk_core"\)\s*\{(.*?)\n    \}} $text -> body]} {
    utl::error FLW 822 "no clk_core pin in $path"
  }
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      utl::error FLW 823 "no $kind rise value on clk_core in $path"
    }
    lappend values $value
  }
  return $values
}

proc balance_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    utl::error FLW 824 "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# the tree root that a clock pin hangs from: the first trunk buffer, regional gate or balance buffer upstream
proc balance_root_of {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if {[string match clk_trunk_* $name] || [string match *_gate/u_cell $name]} {
      return $name
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# the flops under each of the top's roots, traced once: buffers added ahead of a root change none of it
proc balance_sinks {} {
  sta::find_timing
  set sinks {}
  foreach pin [all_registers -clock_pins -clock [get_clocks clk_core]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set root [balance_root_of $iterm]
    if {$root eq "clk_trunk_tap_ungated" || [string match *_gate/u_cell $root]} {
      dict lappend sinks $root $pin
    }
  }
  return $sinks
}

proc balance_mean {pins} {
  sta::find_timing
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the pin where a root takes the trunk's clock
proc balance_root_pin {root} {
  set inst [$::balance_block findInst $root]
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 825 "no clock input on $root"
}

lassign [balance_partition_latency] partition_min partition_max
set partition_latency [expr {($partition_min + $partition_max) / 2.0}]
sta::find_timing
set pin_sum 0.0
foreach name {u_ch0/clk_core u_ch1/clk_core u_ch2/clk_core u_ch3/clk_core} {
  set pin_sum [expr {$pin_sum + [balance_arrival [get_pins $name]]}]
}
set pin_mean [expr {$pin_sum / 4.0}]
set target [expr {$pin_mean + $partition_latency}]
utl::info FLW 826 [format "balance target %.3f ns: partition pins %.3f ns, partition tree %.3f to %.3f ns" \
  $target $pin_mean $partition_min $partition_max]

set sinks [balance_sinks]
if {[dict size $sinks] != 3} {
  utl::error FLW 827 "found [dict size $sinks] of the top's three clk_core roots: [dict keys $sinks]"
}
dict for {root pins} $sinks {
  set mean [balance_mean $pins]
  utl::info FLW 828 [format "%s: %d flops, mean %.3f ns, %.3f ns early" $root [llength $pins] $mean [expr {$target - $mean}]]
}

# one stage at a time ahead of each early root, a delay cell while the gap is longer than one, its step
# measured as it goes
dict for {root pins} $sinks {
  set mean [balance_mean $pins]
  set fine_step 0.1
  set added 0
  set root_pin [balance_root_pin $root]
  set root_name "$root/[[$root_pin getMTerm] getName]"
  lassign [$root_pin getAvgXY] - x y
  while {$added < $balance_max_buffers} {
    set early [expr {$target - $mean}]
    if {$added > 0 && $early < $fine_step / 2.0} {
      break
    }
    if {$added == 0 && $early < 0.05} {
      break
    }
    set name [string map {/ _} "clk_balance_${root}_$added"]
    set cell $balance_cell
    foreach {stage longer} $balance_stages {
      if {$early > $longer} {
        set cell $stage
        break
      }
    }
    insert_buffer -buffer_cell $cell -load_pins [get_pins $root_name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_out
    set net [$root_pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] getName] ne $cell} {
      utl::error FLW 831 "no $cell was inserted ahead of $root_name"
    }
    $net setSigType CLOCK
    lappend ::balance_buffers [$driver getName]
    incr added
    estimate_parasitics -placement
    set before $mean
    set mean [balance_mean $pins]
    set step [expr {$mean - $before}]
    if {$step <= 0.0} {
      utl::error FLW 829 "a buffer ahead of $root did not delay it ([format %.3f $step] ns)"
    }
    if {$cell eq $balance_cell} {
      set fine_step $step
    }
  }
  utl::info FLW 830 [format "%s: %d buffers, mean %.3f ns, %.3f ns from the target" $root $added $mean [expr {$mean - $target}]]
}
utl::info FLW 832 "balance buffers: $::balance_buffers"
