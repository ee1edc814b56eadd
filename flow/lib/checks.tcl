proc fail_check {id message} {
  utl::error FLW $id $message
}

# read the constraints again and fail on any name that matches nothing
proc check_constraint_names {sdc} {
  if {![file readable $sdc]} {
    fail_check 741 "cannot read constraints $sdc"
  }
  # the body runs in the global scope, so the file name goes in by value
  with_output_to_variable messages [list read_sdc $sdc]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {not found|no valid objects|matched nothing} $line]} {
      lappend unmatched $line
    }
  }
  puts $messages
  if {[llength $unmatched] > 0} {
    fail_check 742 "[llength $unmatched] constraint names in $sdc match nothing:\n[join $unmatched \n]"
  }
  utl::info FLW 743 "every name in $sdc matches"
}

# a port tied off, through buffers
proc output_is_constant {port} {
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![string match sg13g2_buf_* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

# check_setup also lists a macro's input without a timing arc to check, such as a partition's reset,
# even where a set_max_delay ends on it, so such a pin counts as constrained when a path reaches it
# with a required time
proc check_unconstrained_endpoints {} {
  with_output_to_variable messages {
    check_setup -verbose -unconstrained_endpoints
  }
  set unconstrained {}
  set bounded {}

  # an output whose delay was unset is no longer listed by check_setup, so every driven output needs a path
  foreach port [all_outputs] {
    if {[llength [find_timing_paths -to $port -path_delay max]] == 0 && ![output_is_constant $port]} {
      lappend unconstrained [get_full_name $port]
    }
  }

  foreach line [split $messages \n] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 1 && [llength [find_timing_paths -to $pins -path_delay max]] > 0} {
      lappend bounded $endpoint
    } else {
      lappend unconstrained $endpoint
    }
  }
  set unconstrained [lsort -unique $unconstrained]
  if {[llength $unconstrained] > 0} {
    puts $messages
    fail_check 744 "[llength $unconstrained] unconstrained endpoints: [lrange $unconstrained 0 19]"
  }
  if {[llength $bounded] > 0} {
    utl::info FLW 752 "bounded by a path delay only: $bounded"
  }
  utl::info FLW 745 "no unconstrained endpoint"
}

proc box_microns {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

# a master's box in the block's coordinates
proc place_box {inst x0 y0 x1 y1} {
  lassign [$inst getOrigin] origin_x origin_y
  set xs {}
  set ys {}
  foreach {x y} [list $x0 $y0 $x1 $y1] {
    switch [$inst getOrient] {
      R0 {set point [list $x $y]}
      R90 {set point [list [expr {-$y}] $x]}
      R180 {set point [list [expr {-$x}] [expr {-$y}]]}
      R270 {set point [list $y [expr {-$x}]]}
      MX {set point [list $x [expr {-$y}]]}
      MY {set point [list [expr {-$x}] $y]}
      MXR90 {set point [list $y $x]}
      MYR90 {set point [list [expr {-$y}] [expr {-$x}]]}
    }
    lappend xs [expr {[lindex $point 0] + $origin_x}]
    lappend ys [expr {[lindex $point 1] + $origin_y}]
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

# macros fixed, inside the core, on the site grid, apart by the halo, with no row in their halo
proc check_macros {halo} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
  set die_x0 [[$block getDieArea] xMin]
  set errors {}
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    fail_check 746 "no macro found"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [box_microns $box] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend errors "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
      lappend errors "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {([$box xMin] - $die_x0) % $site_width != 0} {
      lappend errors "$name is off the site grid"
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
      set gap_x [expr {max($ox0 - $x1, $x0 - $ox1)}]
      set gap_y [expr {max($oy0 - $y1, $y0 - $oy1)}]
      if {max($gap_x, $gap_y) < $halo - 1e-6} {
        lappend errors [format "%s and %s are %.2f um apart, less than the halo of %.2f" $name [$other getName] [expr {max($gap_x, $gap_y)}] $halo]
      }
    }
    foreach row [$block getRows] {
      lassign [box_microns [$row getBBox]] rx0 ry0 rx1 ry1
      if {$rx0 < $x1 + $halo - 1e-6 && $rx1 > $x0 - $halo + 1e-6 && $ry0 < $y1 + $halo - 1e-6 && $ry1 > $y0 - $halo + 1e-6} {
        lappend errors "row [$row getName] enters the halo of $name"
        break
      }
    }
  }
  if {[llength $errors] > 0} {
    fail_check 747 "illegal macro placement:\n[join $errors \n]"
  }
  utl::info FLW 748 "[llength $macros] macros fixed, inside the core, on grid, apart and clear of rows"
}

# every supply pin on a supply net, both grids connected, every macro supply shape reached by a via
proc check_supplies {} {
  set block [ord::get_db_block]
  set errors {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is on no [string tolower $type] net"
      }
    }
  }
  if {[llength $errors] > 0} {
    fail_check 749 "unconnected supply pins:\n[join [lrange $errors 0 19] \n]"
  }

  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -floorplanning
    }
  }

  set missing {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} {
        continue
      }
      set vias {}
      foreach swire [[$iterm getNet] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] && [$box xMax] > [$outline xMin] && [$box xMin] < [$outline xMax]
              && [$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$via getBottomLayer] getName]]
          }
        }
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          set rect [place_box $inst [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          set reached 0
          foreach via $vias {
            lassign $via vx0 vy0 vx1 vy1 bottom
            if {$bottom eq [$layer getName] && $vx1 > [lindex $rect 0] && $vx0 < [lindex $rect 2] && $vy1 > [lindex $rect 1] && $vy0 < [lindex $rect 3]} {
              set reached 1
              break
            }
          }
          if {!$reached} {
            lappend missing "[$inst getName]/[$mterm getName] [$layer getName] shape at [lmap value $rect {expr {$value / 1000.0}}]"
          }
        }
      }
    }
  }
  if {[llength $missing] > 0} {
    fail_check 750 "[llength $missing] macro supply shapes reached by no via:\n[join [lrange $missing 0 19] \n]"
  }
  utl::info FLW 751 "every supply pin is on its net and every macro supply shape has a via"
}
