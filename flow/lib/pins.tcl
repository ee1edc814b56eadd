proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_supply_port {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

# ports of the block that match a pattern, buses in bit order
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && ![is_supply_port $bterm]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc port_list {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach name [ports_matching $pattern] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# spans of an edge that a pin must keep off, along the edge's own axis
proc strap_spans {layer axis clearance} {
  set spans {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$axis eq "y"} {
          lappend spans [list [expr {[microns [$box yMin]] - $clearance}] [expr {[microns [$box yMax]] + $clearance}]]
        } else {
          lappend spans [list [expr {[microns [$box xMin]] - $clearance}] [expr {[microns [$box xMax]] + $clearance}]]
        }
      }
    }
  }
  return $spans
}

# track positions between low and high that fall in no span, every step tracks
proc pin_slots {low high pitch step spans} {
  set slots {}
  set last -1e9
  set first [expr {int(ceil($low / $pitch - 1e-9))}]
  set final [expr {int(floor($high / $pitch + 1e-9))}]
  for {set track $first} {$track <= $final} {incr track} {
    set position [expr {$track * $pitch}]
    set free 1
    foreach span $spans {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && $position - $last >= $step * $pitch - 1e-6} {
      lappend slots [format %.3f $position]
      set last $position
    }
  }
  return $slots
}

# n slots spread evenly over the given list, in order
proc spread_slots {slots count} {
  set available [llength $slots]
  if {$count > $available} {
    utl::error FLW 731 "$count pins for $available free slots"
  }
  set chosen {}
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$count == 1 ? $available / 2 : int(round(double($index) * ($available - 1) / ($count - 1)))}]
    lappend chosen [lindex $slots $position]
  }
  return $chosen
}

# slots nearest to a centre, kept in edge order
proc centred_slots {slots count centre} {
  set nearest 0
  set distance 1e9
  for {set index 0} {$index < [llength $slots]} {incr index} {
    set gap [expr {abs([lindex $slots $index] - $centre)}]
    if {$gap < $distance} {
      set distance $gap
      set nearest $index
    }
  }
  set start [expr {max(0, min($nearest - $count / 2, [llength $slots] - $count))}]
  return [lrange $slots $start [expr {$start + $count - 1}]]
}

proc place_edge_pin {name layer edge position depth width} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    east {
      set location [list [expr {[microns [$die xMax]] - $depth / 2}] $position]
      set size [list $depth $width]
    }
    west {
      set location [list [expr {[microns [$die xMin]] + $depth / 2}] $position]
      set size [list $depth $width]
    }
    north {
      set location [list $position [expr {[microns [$die yMax]] - $depth / 2}]]
      set size [list $width $depth]
    }
    south {
      set location [list $position [expr {[microns [$die yMin]] + $depth / 2}]]
      set size [list $width $depth]
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# every signal port must have been placed
proc check_all_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[is_supply_port $bterm]} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 732 "ports without a pin place: [lrange $missing 0 9]"
  }
}
