# ECO stage on the routed design, between detailed routing and finishing: flow/lib/eco.tcl with a hold margin and
# a current bound on clock nets. the top runs it; the partition's layout P22 was made by flow/lib/eco.tcl, which it
# keeps until its next layout run (flow.mk, ECO_SCRIPT_agnel_channel).
# the router's output before fill (5_2_route.odb) is extracted at the slow and fast corners, in a session of its
# own, and timed at both. the resizer then mends slew and capacitance with the stage's margins, and setup or hold
# if either is negative. only new and resized cells are legalised, global route updates the guides of the nets
# that changed, and their wires are cleared. the router then routes them again with the clock nets held out of
# its reach, and rounds of repair take its last faults and antennas. the fill goes in, the result is written and timed again, and the router's output
# stays as it was, so that the stage can run again from it.
#
# settings, from the level's eco.mk:
#   ECO_RESULT            database written (5_route.odb for finishing, 5_4_eco.odb for the top's route check)
#   ECO_MAX_PASSES        passes while the written result misses, since routing moves wires that repair did not see
#   ECO_CLOCK_NEAR_CELLS  hold, or free to leave a clock net without a non-default rule with the router where its
#                         Metal1 or Metal2 wire passes over a cell of a rerouted net, whose pins it can cover
#   ECO_CLOCK_AT_FAULT    wire to give a held clock net at a fault back with its wire, or guides to route it anew,
#                         which the top needs because its wire alone did not converge there
#   ECO_HOLD_MARGIN       hold slack in ns that repair aims at and that a pass's result must keep at each corner, so
#                         that the coupling that the fill adds, which extraction here does not see, leaves it positive
#   ECO_CLOCK_CURRENT     bound in mA on a clock net's rms current as estimated below, which all of the net's charge
#                         carries through the single cut at its driver's pin; 0 leaves clock nets as they are
#   ECO_CLOCK_SUPPLY      supply in V for that estimate

# each pass after the first runs in a session of its own, from the result that the last one wrote
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set result $::env(ECO_RESULT)
if {$::env(ECO_CLOCK_NEAR_CELLS) ni {hold free} || $::env(ECO_CLOCK_AT_FAULT) ni {wire guides}} {
  error "ECO_CLOCK_NEAR_CELLS must be hold or free, and ECO_CLOCK_AT_FAULT wire or guides"
}
foreach setting {ECO_HOLD_MARGIN ECO_CLOCK_CURRENT ECO_CLOCK_SUPPLY} {
  if {![info exists ::env($setting)] || ![string is double -strict $::env($setting)] || $::env($setting) < 0} {
    error "$setting must be given as a number of at least 0"
  }
}
set ::hold_margin $::env(ECO_HOLD_MARGIN)
source $::env(SCRIPTS_DIR)/load.tcl
load_design [expr {$pass == 1 ? "5_2_route.odb" : $result}] 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]
set ::slew_margin $::env(SLEW_MARGIN)
set ::cap_margin [expr {[info exists ::env(CAP_MARGIN)] ? $::env(CAP_MARGIN) : $::slew_margin}]

# extraction in a session of its own, from a database file, at each corner that the flow times. extraction drops
# the wires' patches and extensions in the database it runs on, which gave DRT-1010 ("non-orthogonal wire") at the
# srams' off-grid pins when that design was routed again, and in run P10 9,775 minimum-area faults at sign-off on
# nets that the ECO never touched. so the figures after a pass are taken only once its result is written
proc eco_extract {db stem} {
  set spef $::env(RESULTS_DIR)/$stem.{corner}.spef
  exec env EXTRACT_DB=$db EXTRACT_CORNER=$::env(CORNERS) EXTRACT_SPEF=$spef \
    openroad -exit -no_splash -threads $::env(NUM_CORES) $::env(FLOW_LIB)/extract.tcl > $::env(LOG_DIR)/$stem.log 2>@1
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [string map [list "{corner}" $corner] $spef]
  }
}

# misses as the flow counts them: slew and capacitance at every corner, worst setup and hold slack
proc eco_misses {when} {
  sta::find_timing
  set currents [eco_clock_currents [ord::get_db_block]]
  set misses [dict create \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
    clock_current [llength $currents]]
  utl::info FLW 851 "$when: slew pins [dict get $misses slew], capacitance pins [dict get $misses capacitance],\
 setup [dict get $misses setup] ns, hold [dict get $misses hold] ns (margin $::hold_margin ns),\
 clock nets over $::env(ECO_CLOCK_CURRENT) mA [dict get $misses clock_current]"
  foreach entry $currents {
    lassign $entry net driver current
    utl::info FLW 869 [format "clock net %s from %s (%s): %.3f mA estimated" [$net getName] [$driver getName] \
      [[$driver getMaster] getName] $current]
  }
  return $misses
}

proc eco_clean {misses} {
  return [expr {[dict get $misses slew] == 0 && [dict get $misses capacitance] == 0
    && [dict get $misses setup] >= 0.0 && [dict get $misses hold] >= $::hold_margin
    && [dict get $misses clock_current] == 0}]
}

# the driver of a net, as an instance pin
proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock nets whose rms current, estimated as make em does (scripts/em.py: each transition's current a triangle
# over the driver's transition time divided by 0.6, two transitions a period) but with the capacitance of the
# largest corner, the driver's shortest transition of any corner and the period of the fastest clock, exceeds
# ECO_CLOCK_CURRENT. all of the charge passes the first cut at the driver's pin. on the closing run's top, T19,
# this read 0.762 mA for the net that make em put at 0.499 mA (a buf_16 that the clock slew step had chosen for
# 233 fF), and 0.353 mA for the next tree net (0.270 mA in make em). each entry: net, driver, current in mA.
# nets with a non-default rule are the trunk's, whose stages trunk.tcl sizes and places, and are left to make em
proc eco_clock_currents {block} {
  set over {}
  if {$::env(ECO_CLOCK_CURRENT) == 0} {
    return $over
  }
  set period {}
  foreach clock [all_clocks] {
    set value [get_property $clock period]
    if {$period eq "" || $value < $period} {
      set period $value
    }
  }
  # two transitions a period, in 1/s
  set rate [expr {2.0 / ($period * 1e-9)}]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set iterm [eco_driver $net]
    if {$iterm eq ""} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName /]]
    set sta_net [sta::find_net [$net getName]]
    if {$pin eq "" || $sta_net eq "NULL" || $sta_net eq ""} {
      continue
    }
    set capacitance 0.0
    foreach corner $::env(CORNERS) {
      set capacitance [expr {max($capacitance, [$sta_net capacitance [sta::find_scene $corner] max])}]
    }
    set slew [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall]) * 1e-9}]
    if {$slew <= 0.0} {
      utl::error FLW 870 "clock net [$net getName] has no transition time at its driver"
    }
    set charge [expr {$capacitance * $::env(ECO_CLOCK_SUPPLY)}]
    set current [expr {$charge * sqrt(4.0 * $rate / (3.0 * $slew / 0.6)) * 1e3}]
    if {$current > $::env(ECO_CLOCK_CURRENT)} {
      lappend over [list $net [$iterm getInst] $current]
    }
  }
  return $over
}

# a clock net over the bound is split between its driver and a twin beside it, each one size down, with the loads
# parted at the median of their wider spread, so that each half carries about half the charge at the delay that
# the one driver gave the whole (trunk.tcl does the same for the trunk's centre stage). the new cell and the
# resized driver count as changed, so that the three nets lose their wires and are routed again
set ::eco_clock_halves {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2}
proc eco_split_clock_nets {block} {
  set split 0
  foreach entry [eco_clock_currents $block] {
    lassign $entry net driver current
    set master [[$driver getMaster] getName]
    if {[$driver isFixed] || ![dict exists $::eco_clock_halves $master]} {
      utl::warn FLW 877 [format "clock net %s (%s, %s) is over the current bound at %.3f mA and is not split" \
        [$net getName] [$driver getName] $master $current]
      continue
    }
    set half [[ord::get_db] findMaster [dict get $::eco_clock_halves $master]]
    set input [[$driver findITerm A] getNet]
    set output [$driver findITerm X]
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $output} {
        lassign [$iterm getAvgXY] - x y
        lappend loads [list $iterm $x $y]
      }
    }
    if {[llength $loads] < 2 || [llength [$net getBTerms]] > 0} {
      utl::warn FLW 877 [format "clock net %s (%s, %s) is over the current bound at %.3f mA and is not split" \
        [$net getName] [$driver getName] $master $current]
      continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
      ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]

    # names not yet taken, for a net split again in a later pass
    set suffix split
    for {set count 2} {[$block findNet [$net getName]_$suffix] ne "NULL"
        || [$block findInst [$driver getName]_$suffix] ne "NULL"} {incr count} {
      set suffix split$count
    }
    set name [$net getName]_$suffix
    set twin [odb::dbInst_create $block $half [$driver getName]_$suffix]
    lassign [$driver getLocation] x y
    $twin setLocation $x $y
    $twin setOrient [$driver getOrient]
    $twin setPlacementStatus PLACED
    $driver swapMaster $half
    set twin_net [odb::dbNet_create $block $name]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    foreach load $moved {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $twin_net
    }
    utl::info FLW 886 [format "clock net %s (%.3f mA estimated): %s and %s, each %s, drive %d and %d loads" \
      [$net getName] $current [$driver getName] [$twin getName] [$half getName] \
      [expr {[llength $loads] - [llength $moved]}] [llength $moved]]
    incr split
  }
  return $split
}

# nets that the router's report names, special nets aside
proc eco_faulty_nets {block report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set faulty [dict create]
  foreach {- names} [regexp -all -inline {srcs:([^\n]*)} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $names] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        utl::error FLW 862 "the router's report names net $name, which the design does not have"
      }
      if {![$net isSpecial]} {
        dict set faulty [$net getName] $net
      }
    }
  }
  return $faulty
}

# held clock nets whose shapes, standing as obstructions, take part in a fault of the router's report
proc eco_blocking_nets {report held} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set number {(-?[0-9.]+)}
  set pattern "srcs:(\[^\n\]*)\n\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)"
  set blocking {}
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline $pattern $text] {
    if {[string first "obstruction" $sources] < 0} {
      continue
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] x0 y0 x1 y1
    foreach entry $held {
      lassign $entry net wire blockages
      if {$net in $blocking} {
        continue
      }
      foreach blockage $blockages {
        set box [$blockage getBBox]
        if {[[$box getTechLayer] getName] eq $layer && [$box xMin] <= $x1 && [$box xMax] >= $x0
            && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          lappend blocking $net
          break
        }
      }
    }
  }
  return $blocking
}

# each shape of a routed wire as {layer xlo ylo xhi yhi}, vias by their boxes
proc eco_wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isVia]} {
        lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set bbox [$via getBBox]
      set dx [expr {[$shape xMin] - [$bbox xMin]}]
      set dy [expr {[$shape yMin] - [$bbox yMin]}]
      foreach box [$via getBoxes] {
        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
          [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
      }
    }
  }
  return $shapes
}

# the cells on the nets that are routed again, bloated by half a micron, in bins of 10 um: a held clock wire over one
# of them covers pins that the router must reach. on the closing run's top all 16 faults of the first pass lay
# where a rerouted net met the held Metal2 wire of a leaf clock net
proc eco_touched_cells {block touched} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bloat [expr {$dbu / 2}]
  set bin [expr {10 * $dbu}]
  set cells [dict create]
  set seen [dict create]
  dict for {name -} $touched {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      set box [$inst getBBox]
      set xlo [expr {[$box xMin] - $bloat}]
      set ylo [expr {[$box yMin] - $bloat}]
      set xhi [expr {[$box xMax] + $bloat}]
      set yhi [expr {[$box yMax] + $bloat}]
      for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
        for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
          dict lappend cells "$i,$j" [list $xlo $ylo $xhi $yhi]
        }
      }
    }
  }
  return [dict create bin $bin boxes $cells]
}

# whether a wire's shapes on Metal1 and Metal2, where the cells' pins are reached, meet one of those cells
proc eco_near_touched_cells {cells shapes} {
  set bin [dict get $cells bin]
  set boxes [dict get $cells boxes]
  foreach shape $shapes {
    lassign $shape layer xlo ylo xhi yhi
    if {[$layer getName] ni {Metal1 Metal2}} {
      continue
    }
    for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
      for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
        if {![dict exists $boxes "$i,$j"]} {
          continue
        }
        foreach box [dict get $boxes "$i,$j"] {
          lassign $box bxlo bylo bxhi byhi
          if {$xlo <= $bxhi && $xhi >= $bxlo && $ylo <= $byhi && $yhi >= $bylo} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# clock and non-default-rule nets that the ECO left alone leave the router's view: the wire is detached, its
# shapes stand as obstructions, the guides are put aside and the cells' pins are disconnected. a special net does
# not do: the router then ends on DRT-0300, for want of an access point on its pins; and a port must stay on its
# net, or the router crashes as it reads the ports
proc eco_hold_clock_nets {block touched} {
  set near_cells [expr {$::env(ECO_CLOCK_NEAR_CELLS) eq "free"}]
  if {$near_cells} {
    set cells [eco_touched_cells $block $touched]
  }
  set free 0
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    if {[$net getSigType] ne "CLOCK" && [$net getNonDefaultRule] eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [eco_wire_shapes $wire]
    if {$near_cells && [$net getNonDefaultRule] eq "NULL" && [eco_near_touched_cells $cells $shapes]} {
      incr free
      continue
    }
    set blockages {}
    foreach shape $shapes {
      lassign $shape layer xlo ylo xhi yhi
      lappend blockages [odb::dbObstruction_create $block $layer $xlo $ylo $xhi $yhi]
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
  if {$near_cells} {
    utl::info FLW 864 "$free clock nets without a non-default rule pass over a cell of a rerouted net and stay\
 with the router"
  }
  return $held
}

proc eco_release_clock_nets {block held} {
  foreach entry $held {
    lassign $entry net wire blockages iterms guides
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 860 "held clock net [$net getName] was routed by the ECO"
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

# a held net at a fault gets back its pins and guides without its wire, so that the router routes it anew
proc eco_reroute_clock_nets {block held} {
  eco_release_clock_nets $block $held
  foreach entry $held {
    set net [lindex $entry 0]
    odb::dbWire_destroy [$net getWire]
    utl::info FLW 863 "held clock net [$net getName] meets a fault and is routed again"
  }
}

# diodes leave the nets that only they put over the fanout limit while the resizer works, and go back after it.
# sign-off counts a diode as capacitance and not as fanout, but the resizer counts its pin as a load. on run T10
# all nine fanout repairs were of such nets, and two of their buffers cost paths of the register file's address
# decode up to 0.77 ns of setup
proc eco_release_diodes {block} {
  # the limit is read ahead of the count, because the count alone ends the session on signal 11 in CheckFanouts
  # when no other fanout check has run before it
  set limit [sta::max_fanout_min_slack_limit]
  if {[sta::max_fanout_violation_count] == 0} {
    return {}
  }
  set released {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set loads 0
    set diodes {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        lappend diodes $iterm
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > $limit || $loads + [llength $diodes] <= $limit} {
      continue
    }
    foreach iterm $diodes {
      $iterm disconnect
      lappend released [list $iterm $net]
    }
  }
  utl::info FLW 868 "[llength $released] diodes out of the resizer's view, on nets that only they put over a fanout\
 of [format %g $limit]"
  return $released
}

proc eco_restore_diodes {released} {
  foreach entry $released {
    lassign $entry iterm net
    $iterm connect $net
  }
}

if {$pass == 1} {
  eco_extract $::env(RESULTS_DIR)/5_2_route.odb 5_4_eco_in
  set misses [eco_misses "routed"]
} else {
  # the last pass extracted the result it wrote, which is the database read here
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_out[expr {$pass - 1}].$corner.spef
  }
  set misses [eco_misses "written by pass [expr {$pass - 1}]"]
}

# one pass: repair on the parasitics in the session, legalise, route the changed nets again,
# fill, write the result, and extract and time it. it returns whether it changed anything, and the misses after it
proc eco_pass {pass misses} {
  set block [ord::get_db_block]
  set result $::env(RESULTS_DIR)/$::env(ECO_RESULT)
  if {$pass > 1} {
    remove_fillers
  }

  # every cell as routed, by master
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # repair_design runs whatever the counts above: with its margin it also takes pins within that margin of their
  # limit, which sign-off's own extraction can put over it (run P8: four pins at 2.607 ns against 2.507 that the
  # flow's extraction left under the limit)
  set diodes [eco_release_diodes $block]
  global_route -start_incremental
  if {[dict get $misses clock_current] > 0} {
    eco_split_clock_nets $block
  }
  set_dont_use $::env(DONT_USE_CELLS)
  repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
  if {[dict get $misses setup] < 0.0} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap
  }
  # hold is repaired to the margin, or to 0.02 ns when that is below it
  if {[dict get $misses hold] < $::hold_margin} {
    repair_timing -hold -hold_margin [expr {max($::hold_margin, 0.02)}] -allow_setup_violations
  }

  # only new and resized cells may move while they are legalised
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $name
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  eco_restore_diodes $diodes
  utl::info FLW 853 "[llength $changed] cells added or resized: [lrange $changed 0 19]"

  # a later pass that changes nothing leaves the last pass's result as it was written
  if {[llength $changed] == 0 && $pass > 1} {
    if {![eco_clean $misses]} {
      utl::warn FLW 866 "pass $pass: the resizer changed nothing, and the misses above remain"
    } else {
      utl::info FLW 852 "nothing to mend"
    }
    return [list 0 $misses]
  }
  if {[llength $changed] == 0 && ![eco_clean $misses]} {
    utl::error FLW 854 "the resizer changed nothing, and the misses above remain"
  }

  # every net on a changed cell loses its wires and is routed again
  set touched [dict create]
  foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
      }
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  set rerouted [dict size $touched]

  if {[llength $changed] == 0} {
    utl::info FLW 852 "nothing to mend: the routed design is written as it is"
    filler_placement $::env(FILL_CELLS)
    global_connect
    utl::info FLW 856 "placement violations after pass $pass: [check_placement -verbose]"
    orfs_write_db $result
    return [list 0 $misses]
  }
  utl::info FLW 855 "$rerouted nets routed again"

  # the router takes back the wires of the regions it works in: it left the trunk's non-default-rule nets open
  # in run T5 and changed 38 of the 989 clock nets in run T6. so the clock nets that the ECO left alone are out
  # of its view while it runs
  set held [eco_hold_clock_nets $block $touched]
  utl::info FLW 858 "[llength $held] clock nets held out of the router"

  set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report

  # the router's last faults, and antennas on the routed nets, each round on what the last one left: the faulty
  # nets lose their wires and are routed again from their guides, antennas get diodes, and a held clock net that
  # a fault meets goes back to the router as ECO_CLOCK_AT_FAULT says
  set faulty [eco_faulty_nets $block $report]
  set blocking [eco_blocking_nets $report $held]
  set antennas [check_antennas]
  for {set round 1} {$round <= 3 && ([dict size $faulty] + [llength $blocking] + $antennas) > 0} {incr round} {
    utl::info FLW 859 "round $round: [dict size $faulty] nets with routing faults, [llength $blocking] held\
 clock nets at a fault, $antennas antenna nets"
    if {$antennas > 0} {
      repair_antennas -ratio_margin 10
    }
    dict for {name net} $faulty {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set kept {}
    foreach entry $held {
      if {[lindex $entry 0] ni $blocking} {
        lappend kept $entry
      } elseif {$::env(ECO_CLOCK_AT_FAULT) eq "guides"} {
        eco_reroute_clock_nets $block [list $entry]
      } else {
        eco_release_clock_nets $block [list $entry]
      }
    }
    set held $kept
    detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -output_drc $report
    set faulty [eco_faulty_nets $block $report]
    set blocking [eco_blocking_nets $report $held]
    set antennas [check_antennas]
  }
  utl::info FLW 861 "routing faults after pass $pass: [dict size $faulty] nets"
  eco_release_clock_nets $block $held
  utl::info FLW 857 "antenna violations after pass $pass: [check_antennas]"

  filler_placement $::env(FILL_CELLS)
  global_connect
  utl::info FLW 856 "placement violations after pass $pass: [check_placement -verbose]"
  orfs_write_db $result

  # the figures after the pass, on the written result
  eco_extract $result 5_4_eco_out$pass
  return [list 1 [eco_misses "after pass $pass"]]
}

# routing moves wires that the repair before it did not see: on the closing run's top the first pass left
# hold at -0.048 ns on a scan path that read +0.024 ns before it. a further pass repairs what the last one left,
# up to ECO_MAX_PASSES in all, each in a new session: a second detailed route in one session, once held clock nets
# had been given back or held anew, stalled with 217 to 718 faults where the first reached none
lassign [eco_pass $pass $misses] changed misses
if {$changed && ![eco_clean $misses] && $pass < $::env(ECO_MAX_PASSES)} {
  set script [info script]
  if {$script eq ""} {
    utl::error FLW 867 "the stage's own script is not known, so pass [expr {$pass + 1}] cannot start"
  }
  set ::env(ECO_PASS) [expr {$pass + 1}]
  exec openroad -exit -no_init -no_splash -threads $::env(NUM_CORES) $script >@ stdout 2>@ stderr
}
