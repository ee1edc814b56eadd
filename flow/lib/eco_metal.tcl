# routing of a metal-only change with every other net held. the detailed router otherwise rips up and reroutes the
# neighbours of each net it routes, in every region where its first pass leaves a violation. a held net leaves the
# router's view as the route check holds the non-default-rule nets: its wire is detached, its shapes and patches
# stand as obstructions (bloated above Via1 on non-default-rule nets), its guides are put aside and its pins are
# disconnected

# the wires' patches, which only the DEF shows: net name to {layer xlo ylo xhi yhi} lists
proc eco_metal_patches {block names} {
  set def $::env(RESULTS_DIR)/5_4_patch_held.def
  write_def $def
  set stream [open $def]
  set text [read $stream]
  close $stream
  file delete $def
  set tech [ord::get_db_tech]
  set patches [dict create]
  set net ""
  set in_nets 0
  foreach line [split $text "\n"] {
    if {!$in_nets} {
      set in_nets [regexp {^NETS } $line]
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {[regexp {^\s*- (\S+) } $line -> name]} {
      set net [expr {[dict exists $names $name] ? $name : ""}]
      continue
    }
    if {$net eq ""} {
      continue
    }
    if {[regexp {(?:NEW|ROUTED) (\S+) .*\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line \
      -> layer x y dx1 dy1 dx2 dy2]} {
      dict lappend patches $net [list [$tech findLayer $layer] [expr {$x + $dx1}] [expr {$y + $dy1}] \
        [expr {$x + $dx2}] [expr {$y + $dy2}]]
    } elseif {[string first "RECT" $line] >= 0} {
      utl::error FLW 990 "metal-only routing: a patch of $net that the stage does not read: $line"
    }
  }
  if {!$in_nets} {
    utl::error FLW 991 "metal-only routing: the DEF written has no NETS section"
  }
  return $patches
}

# every routed signal net but those to route
proc eco_metal_hold {block routed_name bloat} {
  upvar $routed_name routed
  set ::eco_metal_dont_touch [dict create]
  set names [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $routed [$net getName]]} {
      dict set names [$net getName] $net
    }
  }
  set patches [eco_metal_patches $block $names]
  set spare_pins [eco_metal_spare_pins $routed]
  set held [dict create]
  set count_shapes 0
  set beside {}
  dict for {name net} $names {
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[dict exists $patches $name]} {
      set shapes [concat $shapes [dict get $patches $name]]
    }
    # a net over a newly used spare output is routed again with the change
    set over 0
    if {[$net getNonDefaultRule] eq "NULL"} {
      foreach shape $shapes {
        lassign $shape layer xlo ylo xhi yhi
        if {[$layer getName] ni {Metal1 Via1 Metal2}} {
          continue
        }
        foreach pin $spare_pins {
          lassign $pin pxlo pylo pxhi pyhi
          if {$xlo < $pxhi && $xhi > $pxlo && $ylo < $pyhi && $yhi > $pylo} {
            set over 1
            break
          }
        }
        if {$over} {
          break
        }
      }
    }
    if {$over} {
      odb::dbWire_destroy $wire
      dict set routed $name $net
      lappend beside $name
      continue
    }
    set ndr [expr {[$net getNonDefaultRule] ne "NULL"}]
    set blockages {}
    foreach shape $shapes {
      lassign $shape layer xlo ylo xhi yhi
      set b [expr {$ndr && [$layer getName] ni {Metal1 Via1} ? $bloat : 0}]
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$xlo - $b}] [expr {$ylo - $b}] \
        [expr {$xhi + $b}] [expr {$yhi + $b}]]
    }
    incr count_shapes [llength $blockages]
    set iterms [$net getITerms]
    foreach iterm $iterms {
      # spare cells and their ties are dont_touch, which refuses a disconnect
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        dict set ::eco_metal_dont_touch [$inst getName] $inst
      }
      $iterm disconnect
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    dict set held $name [list $net $wire $blockages $iterms $guides $shapes]
  }
  utl::info FLW 992 "metal-only routing: [dict size $held] nets held as $count_shapes obstructions, [llength $beside]\
 nets over the used spares' outputs routed with the change: [join $beside { }]"
  return $held
}

# one held net back in the router's view, as it was
proc eco_metal_restore {entry} {
  lassign $entry net wire blockages iterms guides
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  if {[$net getWire] ne "NULL"} {
    utl::error FLW 993 "metal-only routing: held net [$net getName] was routed"
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach saved $guides {
    lassign $saved layer via_layer box congested connected jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $connected
    $guide setIsJumper $jumper
  }
  $wire attach $net
}

# the output pins of the spares that the change uses, which were open in the base, so that the router may have run
# wires over them: their boxes
proc eco_metal_spare_pins {routed} {
  set pins {}
  foreach net [dict values $routed] {
    foreach iterm [$net getITerms] {
      if {[string match spare_* [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

proc eco_metal_release {block held} {
  foreach entry [dict values $held] {
    eco_metal_restore $entry
  }
  foreach inst [dict values $::eco_metal_dont_touch] {
    $inst setDoNotTouch 1
  }
}

# the changed nets only, in one router call, since the router keeps the design that its first call read. antennas
# are met by layer changes alone, since a diode would be a new cell
proc eco_metal_route {block routed} {
  set dbu [$block getDbUnitsPerMicron]
  set held [eco_metal_hold $block routed [expr {round(0.03 * $dbu)}]]
  set report $::env(REPORTS_DIR)/5_4_patch_drc.rpt
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report
  set antennas [check_antennas]
  if {$antennas > 0} {
    utl::info FLW 994 "metal-only routing: $antennas antenna nets, jumpers only"
    repair_antennas -jumper_only
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report
    set antennas [check_antennas]
  }
  if {$antennas > 0} {
    check_antennas -verbose
  }
  set stream [open $report]
  set faults [regexp -all {violation type} [read $stream]]
  close $stream
  eco_metal_release $block $held
  utl::info FLW 995 "metal-only routing: [dict size $routed] nets routed, $faults routing faults and $antennas antenna\
 nets left"
  if {$faults > 0 || $antennas > 0} {
    utl::error FLW 996 "metal-only routing leaves $faults routing faults and $antennas antenna nets; see $report"
  }
}
