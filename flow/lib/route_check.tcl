# last router call on a level's ECO result, in a session of its own, at both levels.
#
# the partition has it since P16, whose ECO stage routed its 228 changed nets to one fault against a held clock
# wire and then, in the further router calls of the same session, to 10 and 19 faults: a second detailed route in
# one session does not converge here, and the first call of a session does.
#
# the ECO stage holds clock nets out of the router's reach by turning their wires into obstructions, and the router
# keeps only the layer's plain spacing to an obstruction: not the wide-metal spacing of a non-default-rule wire
# (Metal2 to Metal5: 0.24 um beside a line of 0.39 um or wider over a parallel run of 1 um), and not the
# minimum-area patches of a wire, which its path shapes do not carry. sign-off of run T7a, the closing run's first
# routed top, found six Metal2 faults where nets that the ECO had routed again ran beside held wires (two of M2.e
# beside the 0.4 um wires of the trunk's non-default-rule nets, four of M2.b) and a Metal3 short beside clk_reg's
# via stack; T7b, after the ECO's second pass, eight.
#
# this call gives the router every net but the non-default-rule ones (the trunk, its balance stages and the roots of
# the trees below it), so that it mends faults between nets it can move. the non-default-rule nets stay held, as
# in the ECO, but each of their shapes stands bloated by the wide-metal margin (0.03 um) and their patches stand
# too, taken from the database written as DEF (Tcl reads no patch of a wire). Metal1 and Via1, where the held
# wires land on cell pins, keep the shapes' own size, so that the pins beside them stay reachable.
#
# run 9 of the closing run (T7c) gave the router every net with the rules off: it counted 27 faults and left none,
# but routed clk_trunk_center_out again and left it open in four pieces, which the router does not count. so the
# stage now also reads the extracted result's annotation: a driver whose net does not reach all its loads is an
# error.
#
# the stage reads the ECO's result, 5_4_eco.odb, and writes 5_route.odb, which finishing reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_LIB)/wires.tcl
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# each net's wire as its encoding's size and its path shapes, to tell afterwards which nets the router changed. in
# the closing run this kept the wire's length and box as returned, which Tcl sees as handles that differ on each
# call, and the count read 28,786 nets, every net with a wire; it now keeps plain numbers, and two reads of an
# unchanged database differ on no net
proc route_check_wires {block} {
  set wires [dict create]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [list [$wire length] [$wire count]]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $item]} {
        set shape [$item cget -shape]
        lappend shapes [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
    dict set wires [$net getName] $shapes
  }
  return $wires
}

set before [route_check_wires $block]

# the patches of the named nets' wires, from the database written as DEF: in its routing a patch is written as
# "NEW Metal3 TAPER ( x y ) RECT ( dx1 dy1 dx2 dy2 )"
proc route_check_patches {block names} {
  set def $::env(RESULTS_DIR)/5_5_route_check_in.def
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
      set layer [$tech findLayer $layer]
      if {$layer eq "NULL"} {
        utl::error FLW 874 "route check: unknown layer in the DEF's patch of $net: $line"
      }
      dict lappend patches $net [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] \
        [expr {$y + $dy2}]]
    } elseif {[string first "RECT" $line] >= 0} {
      utl::error FLW 875 "route check: a patch of $net that the stage does not read: $line"
    }
  }
  if {!$in_nets} {
    utl::error FLW 876 "route check: the DEF written has no NETS section"
  }
  return $patches
}

# the non-default-rule nets leave the router's view as in the ECO stage (eco.tcl, eco_hold_clock_nets): the wire is
# detached, its shapes and patches stand as obstructions, bloated above Via1, the guides are put aside and the
# cells' pins are disconnected; a port stays on its net (clk_core), as in the ECO stage, or the router crashes as it
# reads the ports
proc route_check_hold {block bloat} {
  set names [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
      dict set names [$net getName] $net
    }
  }
  set patches [route_check_patches $block $names]
  set held {}
  set count_patches 0
  dict for {name net} $names {
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[dict exists $patches $name]} {
      set shapes [concat $shapes [dict get $patches $name]]
      incr count_patches [llength [dict get $patches $name]]
    }
    set blockages {}
    foreach shape $shapes {
      lassign $shape layer xlo ylo xhi yhi
      set b [expr {[$layer getName] in {Metal1 Via1} ? 0 : $bloat}]
      lappend blockages [odb::dbObstruction_create $block $layer [expr {$xlo - $b}] [expr {$ylo - $b}] \
        [expr {$xhi + $b}] [expr {$yhi + $b}]]
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    $wire detach
    lappend held [list $net $wire $blockages $iterms $guides]
  }
  utl::info FLW 878 "route check: [llength $held] non-default-rule nets held, with $count_patches patches"
  return $held
}

proc route_check_release {block held} {
  foreach entry $held {
    lassign $entry net wire blockages iterms guides
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 879 "route check: held net [$net getName] was routed"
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
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set held [route_check_hold $block [expr {round(0.03 * $dbu)}]]
set held_names [dict create]
foreach entry $held {
  dict set held_names [[lindex $entry 0] getName] 1
}
set report $::env(REPORTS_DIR)/5_5_route_check_drc.rpt
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report

set stream [open $report]
set faults [regexp -all {violation type} [read $stream]]
close $stream

# the nets that this call routes again can break an antenna rule that the ECO stage had met: P18's route check
# changed 12 nets and left net5310 at a ratio of 219 on Metal3 against 200, which sign-off's antenna check failed.
# such nets get diodes and one more router call, with the held nets still held and the row fill taken out for the
# diodes and put back after
set antennas [check_antennas]
for {set round 1} {$round <= 2 && $antennas > 0} {incr round} {
  utl::info FLW 885 "route check, antenna round $round: $antennas antenna nets"
  remove_fillers
  repair_antennas -ratio_margin 10
  filler_placement $::env(FILL_CELLS)
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report
  set stream [open $report]
  set faults [regexp -all {violation type} [read $stream]]
  close $stream
  set antennas [check_antennas]
}
route_check_release $block $held
set antennas [check_antennas]
set after [route_check_wires $block]
set changed 0
dict for {name wire} $after {
  if {![dict exists $before $name]} {
    incr changed
    continue
  }
  if {[dict get $before $name] ne $wire} {
    incr changed
  }
}
utl::info FLW 871 "route check: $changed nets changed, $faults routing faults and $antennas antenna nets left"
if {$faults > 0 || $antennas > 0} {
  utl::warn FLW 872 "the route check leaves $faults routing faults and $antennas antenna nets; see $report"
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# the held nets come back as they were
dict for {name wire} $after {
  if {[dict exists $held_names $name] && [dict get $before $name] ne $wire} {
    utl::error FLW 884 "route check: held net $name differs from the ECO's result"
  }
}

# the figures on the written result, from an extraction in a session of its own, and the annotation check
set spef $::env(RESULTS_DIR)/5_5_route_check.{corner}.spef
exec env EXTRACT_DB=$::env(RESULTS_DIR)/5_route.odb EXTRACT_CORNER=$::env(CORNERS) EXTRACT_SPEF=$spef \
  openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_LIB)/extract.tcl \
  > $::env(LOG_DIR)/5_5_route_check_extract.log 2>@1
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list "{corner}" $corner] $spef]
}
sta::find_timing
utl::info FLW 873 "after the route check: slew pins [sta::max_slew_violation_count], capacitance pins\
 [sta::max_capacitance_violation_count], setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
 hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
source $::env(FLOW_LIB)/annotation.tcl
check_annotation "after the route check"
