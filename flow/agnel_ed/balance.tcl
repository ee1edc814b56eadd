# brings the top's own clk_core trees and the partitions to one leaf latency, after the tree is built.
# the trunk feeds the partitions' clock pins and, at its center, the ungated tap and the two regional gates.
# a partition's flops see its clock pin's arrival plus the partition's own tree, which its slow view gives
# as min_clock_tree_path and max_clock_tree_path on clk_core. the target is the latest of the four groups'
# mean arrivals (the partitions, the ungated tap, the two gates): each earlier top tree is delayed by a chain of
# stages ahead of its root, and the partitions by the same chain ahead of each of their four clock pins, one stage
# at a time, until it is within half a buffer of the target. a partition's chain is held so that its pins arrive
# by BALANCE_PARTITION_PIN_MAX, which keeps the trunk arrival at its gates under 1.8 ns. the figures are the rising
# edge's arrivals, the registers' active edge, on placement parasitics at the slow corner.
#
# until T12 the target was the partitions' mean and the arrivals were each pin's latest, the falling edge's: the
# codeword gate's tree, the latest, read 0.19 ns early that way and 0.56 ns late on the rising edge once routed,
# and T12's block skew was 1.042 ns against 0.8

set balance_cell sg13g2_buf_2
# delay cells take the bulk of a long gap in few stages. unloaded at the slow corner dlygate4sd3_1 gives
# about 0.54 ns and dlygate4sd1_1 0.20 to 0.22 ns against 0.08 ns for buf_2, each within 8% of buf_2's ratio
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
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    utl::error FLW 824 "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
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
set partition_pins {u_ch0/clk_core u_ch1/clk_core u_ch2/clk_core u_ch3/clk_core}
set partition_pin_max $::env(BALANCE_PARTITION_PIN_MAX)
proc balance_pin_mean {names} {
  sta::find_timing
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [balance_arrival [get_pins $name]]}]
  }
  return [expr {$sum / [llength $names]}]
}
proc balance_pin_max {names} {
  sta::find_timing
  set worst 0.0
  foreach name $names {
    set worst [expr {max($worst, [balance_arrival [get_pins $name]])}]
  }
  return $worst
}
set pin_mean [balance_pin_mean $partition_pins]
utl::info FLW 826 [format "partitions: pins %.3f ns, partition tree %.3f to %.3f ns, mean %.3f ns" \
  $pin_mean $partition_min $partition_max [expr {$pin_mean + $partition_latency}]]

set sinks [balance_sinks]
if {[dict size $sinks] != 3} {
  utl::error FLW 827 "found [dict size $sinks] of the top's three clk_core roots: [dict keys $sinks]"
}
set target [expr {$pin_mean + $partition_latency}]
dict for {root pins} $sinks {
  set mean [balance_mean $pins]
  utl::info FLW 828 [format "%s: %d flops, mean %.3f ns" $root [llength $pins] $mean]
  set target [expr {max($target, $mean)}]
}
utl::info FLW 833 [format "balance target %.3f ns, the latest group's mean" $target]

# one stage ahead of a clock input pin, placed at the pin; it returns the stage's instance
proc balance_insert {pin_name cell name} {
  set iterm [sta::sta_to_db_pin [get_pins $pin_name]]
  lassign [$iterm getAvgXY] - x y
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin_name] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name $name -net_name ${name}_out
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] getName] ne $cell} {
    utl::error FLW 831 "no $cell was inserted ahead of $pin_name"
  }
  $net setSigType CLOCK
  lappend ::balance_buffers [$driver getName]
  return $driver
}

# the partitions: the same stage ahead of each of the four pins, so that their spread stays as the trunk made it.
# a stage is taken only if the pins, delayed by its step at the slow corner, stay within their limit (a buf_2 ahead
# of the pins gave 0.129 ns on T12's tree)
set stage_delays {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.13}
set fine_step 0.1
set added 0
set partition_mean [expr {$pin_mean + $partition_latency}]
while {$added < $balance_max_buffers} {
  set early [expr {$target - $partition_mean}]
  if {($added > 0 && $early < $fine_step / 2.0) || ($added == 0 && $early < 0.05)} {
    break
  }
  set pins_by [balance_pin_max $partition_pins]
  set cell ""
  foreach {candidate longer} [concat $balance_stages [list $balance_cell 0.0]] {
    if {$early > $longer && $pins_by + [dict get $stage_delays $candidate] <= $partition_pin_max} {
      set cell $candidate
      break
    }
  }
  if {$cell eq ""} {
    utl::info FLW 834 [format "partitions: no stage fits between the pins' %.3f ns and their limit of %.3f ns" \
      $pins_by $partition_pin_max]
    break
  }
  foreach pin $partition_pins {
    balance_insert $pin $cell [string map {/ _} "clk_balance_${pin}_$added"]
  }
  incr added
  estimate_parasitics -placement
  set before $partition_mean
  set partition_mean [expr {[balance_pin_mean $partition_pins] + $partition_latency}]
  set step [expr {$partition_mean - $before}]
  if {$step <= 0.0} {
    utl::error FLW 829 "a stage ahead of the partition pins did not delay them ([format %.3f $step] ns)"
  }
  if {$cell eq $balance_cell} {
    set fine_step $step
  }
}
utl::info FLW 835 [format "partitions: %d stages ahead of each pin, pins by %.3f ns, mean %.3f ns, %.3f ns from\
 the target" $added [balance_pin_max $partition_pins] $partition_mean [expr {$partition_mean - $target}]]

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
