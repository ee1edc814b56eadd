# functional ECO on a signed-off level: the patch that flow/lib/eco_patch.py computed from the new RTL's synthesis
# goes into the base's final database, with every base cell left where it is. the new cells take free sites beside
# their logic, and decap or filler cells only where a new cell needs their sites. the nets that the patch changed
# lose their wires and get new guides; the route check routes them in a session of its own.
#
# settings, from flow/eco.mk:
#   ECO_PATCH            the patch (json)
#   ECO_PARTITION_LEF    at the top, the changed partition's abstract, whose master the partition instances take
#   ECO_PORT_BESIDE      each new port with the port whose edge, layer and place it follows
#   ECO_MAX_FANOUT       the most loads that a new or changed net may drive, the kit's fanout limit
#   ECO_SCAN_MAX         the most flops in a scan chain
#   ECO_REPEATER_SPAN    the longest distance from a new driver to a load without a repeater, in um
#   ECO_SLEW_TARGET      the slew at the loads of a new driver on placement parasitics, in ns, above which it gets a buffer
#   ECO_HOLD_MARGIN      the hold slack that a changed endpoint keeps on placement parasitics, in ns
#   ECO_HOLD_MODES       the sign-off modes whose constraints (constraints/LEVEL_MODE.sdc) time that hold
#   ECO_HOLD_CORNER      the corner at which they time it
#   ECO_METAL_ONLY       1 where the patch may use only spare cells and must keep the base layers
#   ECO_SEARCH_ROWS      rows above and below a new cell's place that the site search looks at
source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)
source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/scan.tcl
package require json

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout $::env(ECO_MAX_FANOUT)

set stream [open $::env(ECO_PATCH)]
set patch [json::json2dict [read $stream]]
close $stream
if {[dict get $patch level] ne [$block getName]} {
  utl::error FLW 940 "the patch is for [dict get $patch level], not [$block getName]"
}
if {$::env(ECO_METAL_ONLY) && [llength [dict get $patch cells]] + [llength [dict get $patch remove]] > 0} {
  utl::error FLW 971 "a metal-only patch adds or removes cells"
}

# metal fill out, the fill stage puts it back. a metal-only change keeps the top metals' fill, and its fill stage
# fills only the layers that it may change (ECO_FILL_LAYERS)
set fills 0
set fill_layers [expr {[info exists ::env(ECO_FILL_LAYERS)] ? $::env(ECO_FILL_LAYERS) : ""}]
foreach fill [$block getFills] {
  if {$fill_layers ne "" && [[$fill getTechLayer] getName] ni $fill_layers} {
    continue
  }
  odb::dbFill_destroy $fill
  incr fills
}
utl::info FLW 941 "$fills fill shapes taken out[expr {$fill_layers ne "" ? " of $fill_layers" : ""}]"

# every base cell keeps its place
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc eco_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 942 "the patch names net $name, which is neither in the database nor added by the patch"
  }
  return $net
}

proc eco_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 943 "the patch names cell $name, which the database does not have"
  }
  return $inst
}

# partition instances at the top take the changed partition's master. a master's pins cannot change once it is
# read, and swapMaster refuses a master with another pin count, so each instance is made anew under its own name,
# in its place, on the nets that it had
if {[info exists ::env(ECO_PARTITION_LEF)] && $::env(ECO_PARTITION_LEF) ne ""} {
  set lib [odb::read_lef $db $::env(ECO_PARTITION_LEF)]
  foreach master [$lib getMasters] {
    set name [$master getName]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $name || [$inst getMaster] eq $master} {
        continue
      }
      set inst_name [$inst getName]
      set location [$inst getLocation]
      set orient [$inst getOrient]
      set status [$inst getPlacementStatus]
      set halo [$inst getHalo]
      set connections {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
      }
      if {$halo ne "NULL"} {
        set halo [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
      }
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $master $inst_name]
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
      if {$halo ne "NULL"} {
        odb::dbBox_create $inst {*}$halo
      }
      foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          utl::error FLW 944 "the new $name has no pin $pin, which $inst_name used"
        }
        $iterm connect $net
      }
      utl::info FLW 945 "$inst_name takes the new $name ([llength [$master getMTerms]] pins)"
    }
  }

  # the old masters go, since the router looks a master up by its name (DRT-0404 on trial E6: mterm cfg_invert not
  # found, with both libraries read)
  foreach old_lib [$db getLibs] {
    if {$old_lib eq $lib} {
      continue
    }
    set masters [$old_lib getMasters]
    set names [lmap master $masters {$master getName}]
    if {[llength $names] == 0 || [llength [lmap name $names {expr {[$lib findMaster $name] ne "NULL" ? $name : [continue]}}]] != [llength $names]} {
      continue
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getLib] eq $old_lib} {
        utl::error FLW 975 "[$inst getName] still uses the old [[$inst getMaster] getName]"
      }
    }
    utl::info FLW 976 "library [$old_lib getName] removed ([join $names {, }])"
    odb::dbLib_destroy $old_lib
  }
}

# new ports, on the edge and layer of the neighbour that the patch names, at the nearest free track
foreach port [dict get $patch ports] {
  set name [dict get $port name]
  if {![dict exists $::env(ECO_PORT_BESIDE) $name]} {
    utl::error FLW 946 "port $name has no neighbour in ECO_PORT_BESIDE"
  }
  set neighbour [$block findBTerm [dict get $::env(ECO_PORT_BESIDE) $name]]
  if {$neighbour eq "NULL"} {
    utl::error FLW 946 "port $name: no neighbour port [dict get $::env(ECO_PORT_BESIDE) $name]"
  }
  set net [odb::dbNet_create $block $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [dict get $port direction]
  $bterm setSigType SIGNAL

  set pin_box [lindex [[lindex [$neighbour getBPins] 0] getBoxes] 0]
  set layer [[$pin_box getTechLayer] getName]
  set die [$block getDieArea]
  if {[$pin_box xMax] != [$die xMax]} {
    utl::error FLW 947 "port $name: the neighbour's pin is not on the east edge"
  }
  set taken [strap_spans $layer y 0.6]
  foreach other [$block getBTerms] {
    foreach bpin [$other getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] == [$die xMax]} {
          set centre [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
          lappend taken [list [expr {$centre - 0.8}] [expr {$centre + 0.8}]]
        }
      }
    }
  }
  set want [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
  set slots [pin_slots 2.0 [expr {[microns [$die yMax]] - 2.0}] 0.42 1 $taken]
  set slots [lsort -real -command [list apply {{want a b} {
    expr {abs($a - $want) < abs($b - $want) ? -1 : abs($a - $want) > abs($b - $want) ? 1 : 0}
  }} $want] $slots]
  if {[llength $slots] == 0} {
    utl::error FLW 948 "port $name: no free track on the east edge"
  }
  set depth [microns [expr {[$pin_box xMax] - [$pin_box xMin]}]]
  set width [microns [expr {[$pin_box yMax] - [$pin_box yMin]}]]
  place_edge_pin $name $layer east [lindex $slots 0] $depth $width
  [lindex [$bterm getBPins] 0] setPlacementStatus [[lindex [$neighbour getBPins] 0] getPlacementStatus]
  utl::info FLW 949 "port $name on $layer at y [lindex $slots 0] um, beside [$neighbour getName] at $want um"
}

# nets and cells of the patch
set port_names [lmap port [dict get $patch ports] {dict get $port name}]
foreach name [dict get $patch nets] {
  if {$name in $port_names} {
    continue
  }
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 950 "the patch adds net $name, which the database has already"
  }
  odb::dbNet_create $block $name
}
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set added {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell name]
  set master_name [dict get $cell master]
  if {$name in [dict get $patch registers]} {
    set master_name [string map {sg13g2_dfrbpq_ sg13g2_sdfrbpq_} $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
    utl::error FLW 951 "cell $name ($master_name): no such master, or the name is taken"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} [dict get $cell connections] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 952 "cell $name has no pin $pin"
    }
    set net [eco_net $net_name]
    $iterm connect $net
    touch $net
  }
  [$inst findITerm VDD] connect $vdd
  [$inst findITerm VSS] connect $vss
  lappend added $inst
}

# a spare that the patch uses is released from dont_touch before its pins move
set spare_outputs [dict create]
set used_spares [dict create]
set endpoints {}
foreach item [dict get $patch reconnect] {
  set inst [eco_inst [dict get $item inst]]
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    dict set spare_outputs $inst 1
    dict set used_spares $inst 1
  }
  set iterm [$inst findITerm [dict get $item pin]]
  if {$iterm eq "NULL"} {
    utl::error FLW 953 "[dict get $item inst] has no pin [dict get $item pin]"
  }
  touch [$iterm getNet]
  $iterm disconnect
  set net [eco_net [dict get $item net]]
  $iterm connect $net
  touch $net
  if {[$iterm isInputSignal]} {
    lappend endpoints $iterm
  }
}

# dead gates swept
set removed 0
foreach name [dict get $patch remove] {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
foreach name [dict get $patch removed_nets] {
  set net [eco_net $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 0} {
    utl::error FLW 954 "net $name still has pins, so it cannot be removed"
  }
  dict unset touched $name
  odb::dbNet_destroy $net
}
utl::info FLW 955 "patch: [llength $added] cells added, $removed removed, [llength [dict get $patch reconnect]] pins moved,\
 [dict size $used_spares] spares used"

# registers of the patch: new flops, or the spare flops that a metal-only patch maps them onto
set registers [dict get $patch registers]
if {[dict exists $patch summary spares_used]} {
  dict for {register spare} [dict get $patch summary spares_used] {
    if {$register in [dict get $patch registers] || [string match {*$_*} $register]} {
      lappend registers $spare
    }
  }
}

# rows, with what stands in each: base cells and macros as obstacles, filler and decap cells as room
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
set row_of [dict create]
for {set index 0} {$index < [llength $rows]} {incr index} {
  dict set row_of [lindex $rows $index 0] $index
  set obstacles($index) {}
  set room($index) {}
}

proc row_span {y0 y1} {
  set spanned {}
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    set row_y [lindex $::rows $index 0]
    if {$row_y < $y1 && $row_y + $::row_height > $y0} {
      lappend spanned $index
    }
  }
  return $spanned
}

foreach inst [$block getInsts] {
  if {$inst in $added} {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    foreach index [row_span $y0 $y1] {
      lappend obstacles($index) [list $x0 $x1]
    }
    continue
  }
  if {![dict exists $row_of [$box yMin]]} {
    continue
  }
  set index [dict get $row_of [$box yMin]]
  if {[$master getType] eq "CORE_SPACER"} {
    lappend room($index) [list [$box xMin] [$box xMax] $inst]
  } else {
    lappend obstacles($index) [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    foreach index [row_span [$box yMin] [$box yMax]] {
      lappend obstacles($index) [list [$box xMin] [$box xMax]]
    }
  }
}
# the non-default-rule clock nets stay held while the route check routes the patch, as obstructions over their own
# wires, so a new cell under one on Metal1 or Metal2 has pins that the router cannot reach (trial E3: two Metal2
# shorts that twelve router passes did not clear, at a gate placed under a held wire)
source $::env(FLOW_LIB)/wires.tcl
set held_margin [expr {round(0.5 * $dbu)}]
set held_shapes 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [wire_shapes [$net getWire]] {
    lassign $shape layer x0 y0 x1 y1
    if {[$layer getName] ni {Metal1 Via1 Metal2}} {
      continue
    }
    foreach index [row_span [expr {$y0 - $held_margin}] [expr {$y1 + $held_margin}]] {
      lappend obstacles($index) [list [expr {$x0 - $held_margin}] [expr {$x1 + $held_margin}]]
    }
    incr held_shapes
  }
}
utl::info FLW 973 "$held_shapes Metal1 and Metal2 shapes of held clock nets kept clear of new cells"
for {set index 0} {$index < [llength $rows]} {incr index} {
  set obstacles($index) [lsort -integer -index 0 $obstacles($index)]
}

# the free spans of a row: between obstacles, filler and decap cells counted as free
proc free_spans {index} {
  lassign [lindex $::rows $index] y x0 x1
  set spans {}
  set from $x0
  foreach obstacle $::obstacles($index) {
    lassign $obstacle a b
    if {$a > $from} {
      lappend spans [list $from [expr {min($a, $x1)}]]
    }
    set from [expr {max($from, $b)}]
  }
  if {$from < $x1} {
    lappend spans [list $from $x1]
  }
  return $spans
}

# decap width under a span, which the choice of a place keeps low
proc decap_under {index a b} {
  set width 0
  foreach item $::room($index) {
    lassign $item c d inst
    if {$c < $b && $d > $a && [string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      incr width [expr {$d - $c}]
    }
  }
  return $width
}

set decaps_removed 0
set fillers_removed 0

# the nearest place for a cell of width w around x y, on the site grid, whose sites hold only filler or decap
# cells; those give way
proc place_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_cost 1e18
  set centre [expr {int(($y - $::row_height / 2) / $::row_height)}]
  for {set index 0} {$index < [llength $::rows]} {incr index} {
    lassign [lindex $::rows $index] row_y row_x0
    if {abs($row_y + $::row_height / 2 - $y) > $::env(ECO_SEARCH_ROWS) * $::row_height} {
      continue
    }
    foreach span [free_spans $index] {
      lassign $span a b
      if {$b - $a < $width} {
        continue
      }
      set left [expr {$x - $width / 2}]
      set left [expr {max($a, min($b - $width, $left))}]
      set left [expr {$row_x0 + int(ceil(double($left - $row_x0) / $::site_width)) * $::site_width}]
      if {$left + $width > $b} {
        set left [expr {$left - $::site_width}]
      }
      if {$left < $a} {
        continue
      }
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y) \
        + [decap_under $index $left [expr {$left + $width}]]}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $index $left]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "no free sites for [$inst getName] within $::env(ECO_SEARCH_ROWS) rows of [expr {$x / $::dbu}] [expr {$y / $::dbu}] um"
  }
  lassign $best index left
  set right [expr {$left + $width}]
  set kept {}
  foreach item $::room($index) {
    lassign $item c d spacer
    if {$c < $right && $d > $left} {
      if {[string match sg13g2_decap_* [[$spacer getMaster] getName]]} {
        incr ::decaps_removed
      } else {
        incr ::fillers_removed
      }
      odb::dbInst_destroy $spacer
    } else {
      lappend kept $item
    }
  }
  set ::room($index) $kept
  lappend ::obstacles($index) [list $left $right]
  set ::obstacles($index) [lsort -integer -index 0 $::obstacles($index)]
  lassign [lindex $::rows $index] row_y - - orient
  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the places that a cell's placed neighbours give it, through nets of a few pins only; clock, reset and scan
# nets are connected after placement
proc neighbour_places {inst placed} {
  set places {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 16} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && ([dict exists $placed $other_inst] || ![dict exists $::new_cells $other_inst])} {
        lappend places [centre $other_inst]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $places
}

set new_cells [dict create]
foreach inst $added {
  dict set new_cells $inst 1
}
set placed [dict create]
set waiting $added
while {[llength $waiting] > 0} {
  set best ""
  set best_count 0
  foreach inst $waiting {
    set count [llength [neighbour_places $inst $placed]]
    if {$count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  if {$best eq ""} {
    utl::error FLW 957 "[llength $waiting] new cells reach no placed cell: [lmap inst [lrange $waiting 0 4] {$inst getName}]"
  }
  set places [neighbour_places $best $placed]
  set x [expr {([tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]]) / [llength $places]}]
  set y [expr {([tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]]) / [llength $places]}]
  place_cell $best $x $y
  dict set placed $best [list $x $y]
  set waiting [lsearch -all -inline -not -exact $waiting $best]
}

# a new input port drives its logic through a buffer beside the pin, as every port of the base does
foreach port [dict get $patch ports] {
  set bterm [$block findBTerm [dict get $port name]]
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  set name "input_[dict get $port name]"
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] $name]
  [$buffer findITerm VDD] connect $vdd
  [$buffer findITerm VSS] connect $vss
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  dict set new_cells $buffer 1
  lappend added $buffer
  set box [$bterm getBBox]
  place_cell $buffer [$box xMin] [expr {([$box yMin] + [$box yMax]) / 2}]
  touch $inner
}

# buffer trees: a net's root above its buffers, and every net that the root reaches through buffers alone
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc buffer_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 958 "buffer chain above [$net getName] deeper than 64"
}

proc tree_nets {root} {
  set nets [list $root]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_place {net} {
  set driver [net_driver $net]
  if {$driver ne ""} {
    return [centre [$driver getInst]]
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# the nearest net of a buffer tree with room for one more load, among those that drive a pin of the given kind
proc tree_net_near {root place pin_name} {
  set best ""
  set best_distance 1e18
  foreach net [tree_nets $root] {
    if {[loads $net] >= $::max_fanout || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set drives 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set drives 1
        break
      }
    }
    if {!$drives} {
      continue
    }
    set gap [distance [net_place $net] $place]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 959 "the tree of [$root getName] has no net with room for another $pin_name pin"
  }
  return $best
}

# scan chains as the flow stitched them: each flop's SCD is on its predecessor's Q, or behind buffers on it
proc scan_successor {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[is_buffer $inst] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        lappend nets [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
      }
    }
  }
  return ""
}

array set chain_of {}
array set chain_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set chain_length($chain) 0
  while {$net ne "NULL"} {
    set flop [scan_successor $net]
    if {$flop eq ""} {
      break
    }
    set chain_of($flop) $chain
    incr chain_length($chain)
    set net [[$flop findITerm Q] getNet]
  }
}
utl::info FLW 960 "scan chains before the patch: [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]"

# new registers: a clock leaf of their own clock near them, the reset and scan enable from their neighbours' trees,
# and a place in the nearest chain of their clock with room, ahead of the flop there
foreach name $registers {
  set flop [$block findInst $name]
  set place [centre $flop]
  set clock_root [clock_root [$flop findITerm CLK]]
  set clock_iterm [$flop findITerm CLK]
  set clock_net [$clock_iterm getNet]
  touch $clock_net
  $clock_iterm disconnect
  set leaf [tree_net_near [buffer_root $clock_net] $place CLK]
  $clock_iterm connect $leaf
  touch $leaf

  set reset_iterm [$flop findITerm RESET_B]
  set reset_net [$reset_iterm getNet]
  touch $reset_net
  $reset_iterm disconnect
  set reset [tree_net_near [buffer_root $reset_net] $place RESET_B]
  $reset_iterm connect $reset
  touch $reset

  set best ""
  set best_distance 1e18
  foreach candidate [array names chain_of] {
    if {$chain_length($chain_of($candidate)) >= $::env(ECO_SCAN_MAX)} {
      continue
    }
    if {[clock_root [$candidate findITerm CLK]] ne $clock_root} {
      continue
    }
    set gap [distance [centre $candidate] $place]
    if {$gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no chain of $clock_root has room for $name"
  }
  set chain $chain_of($best)
  set successor_scd [$best findITerm SCD]
  set scan_net [$successor_scd getNet]
  $successor_scd disconnect
  foreach pin {SCD SCE} {
    touch [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
  }
  [$flop findITerm SCD] connect $scan_net
  $successor_scd connect [output_net $flop Q]
  touch $scan_net
  touch [[$flop findITerm Q] getNet]
  set enable [tree_net_near [buffer_root [[$best findITerm SCE] getNet]] $place SCE]
  [$flop findITerm SCE] connect $enable
  touch $enable
  set chain_of($flop) $chain
  incr chain_length($chain)
  lappend endpoints [$flop findITerm D] [$flop findITerm SCD] $successor_scd
  utl::info FLW 962 "$name: clock [$leaf getName], reset [$reset getName], chain $chain ahead of [$best getName]\
 ($chain_length($chain) flops)"
}

# repeaters: a load of a changed net farther from its driver than ECO_REPEATER_SPAN gets a chain of buffers on the
# straight line between them, new ones, or in a metal-only change the nearest free spare buffers
set repeaters 0
# with a segment, the buffer that keeps the longer of the wire from the segment's start and its share of the wire to
# the load shortest: {start load segments left after the buffer}. the wire into each input is then bounded by
# ECO_REPEATER_SPAN where the spares allow, which a metal-only change needs for its antenna ratios
proc free_spare_buffer {place {segment {}}} {
  set best ""
  set best_distance 1e18
  foreach inst [$::block getInsts] {
    if {![string match spare_*_buf4 [$inst getName]] || [dict exists $::used_spares $inst]} {
      continue
    }
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    if {$segment ne ""} {
      lassign $segment start load left
      set gap [expr {max([distance $start [centre $inst]], [distance [centre $inst] $load] / double($left))}]
    } else {
      set gap [distance [centre $inst] $place]
    }
    if {$gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    utl::error FLW 969 "no free spare buffer left"
  }
  dict set ::used_spares $best 1
  $best setDoNotTouch 0
  set tie [[$best findITerm A] getNet]
  [$best findITerm A] disconnect
  touch $tie
  return $best
}

# the next name of a kind whose cell and net are both free, since an earlier change may have used the first ones
proc fresh_name {prefix counter} {
  upvar $counter count
  while 1 {
    set name "${prefix}_[incr count]"
    if {[$::block findInst $name] eq "NULL" && [$::block findNet "${name}_net"] eq "NULL"} {
      return $name
    }
  }
}

# a buffer for a repeater or for fanout: a new cell placed at x y, or in a metal-only change the nearest free spare,
# or the one that splits a segment best
proc new_buffer {name master x y {segment {}}} {
  if {$::env(ECO_METAL_ONLY)} {
    return [free_spare_buffer [list $x $y] $segment]
  }
  set buffer [odb::dbInst_create $::block [$::db findMaster $master] $name]
  [$buffer findITerm VDD] connect $::vdd
  [$buffer findITerm VSS] connect $::vss
  dict set ::new_cells $buffer 1
  lappend ::added $buffer
  place_cell $buffer $x $y
  return $buffer
}

proc repeat_far_loads {net} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return
  }
  set from [centre [$driver getInst]]
  set span [expr {$::env(ECO_REPEATER_SPAN) * $::dbu}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set to [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set length [distance $from $to]
    set count [expr {int(ceil(double($length) / $span)) - 1}]
    if {$count <= 0} {
      continue
    }
    set feed $net
    set start $from
    $iterm disconnect
    for {set step 1} {$step <= $count} {incr step} {
      set x [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $step / ($count + 1)}]
      set y [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $step / ($count + 1)}]
      set name [fresh_name eco_repeater ::repeaters]
      set buffer [new_buffer $name sg13g2_buf_4 $x $y [list $start $to [expr {$count + 1 - $step}]]]
      set start [centre $buffer]
      set out [odb::dbNet_create $::block "${name}_net"]
      [$buffer findITerm A] connect $feed
      [$buffer findITerm X] connect $out
      touch $out
      set feed $out
    }
    $iterm connect $feed
    utl::info FLW 970 "[$net getName]: $count repeaters to [[$iterm getInst] getName]/[[$iterm getMTerm] getName],\
 [format %.0f [expr {$length / $::dbu}]] um from its driver"
  }
}

foreach net [dict values $touched] {
  set driver [net_driver $net]
  if {$driver ne "" && ([dict exists $new_cells [$driver getInst]] || [dict exists $spare_outputs [$driver getInst]])} {
    repeat_far_loads $net
  }
}

# fanout: a changed net over the limit hands its new loads to other nets of its buffer tree, nearest first, and
# what is left gets buffers of its own, each placed among its loads
set buffers 0
proc split_loads {net {depth 1}} {
  set new_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([dict exists $::new_cells [$iterm getInst]] || [dict exists $::used_spares [$iterm getInst]])} {
      lappend new_loads $iterm
    }
  }
  set root [buffer_root $net]
  foreach iterm $new_loads {
    if {[loads $net] <= $::max_fanout} {
      return
    }
    set place [centre [$iterm getInst]]
    set best ""
    set best_distance 1e18
    foreach other [tree_nets $root] {
      if {$other eq $net || [loads $other] >= $::max_fanout || [$other getNonDefaultRule] ne "NULL"} {
        continue
      }
      set gap [distance [net_place $other] $place]
      if {$gap < $best_distance} {
        set best $other
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      break
    }
    $iterm disconnect
    $iterm connect $best
    touch $best
  }
  set left {}
  foreach iterm $new_loads {
    if {[$iterm getNet] eq $net} {
      lappend left $iterm
    }
  }
  set excess [expr {[loads $net] - $::max_fanout}]
  if {$excess <= 0} {
    return
  }
  # with too few new loads, the base loads nearest to them share the buffer
  if {[llength $left] <= $excess} {
    if {[llength $left] == 0} {
      utl::error FLW 963 "net [$net getName] has [loads $net] loads, and none of them is new"
    }
    lassign [centre [[lindex $left 0] getInst]] x y
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ni $left} {
        lappend others [list [distance [centre [$iterm getInst]] [list $x $y]] $iterm]
      }
    }
    foreach item [lsort -real -index 0 $others] {
      if {[llength $left] > $excess} {
        break
      }
      lappend left [lindex $item 1]
    }
  }
  set left [lsort -command [list apply {{a b} {
    lassign [centre [$a getInst]] ax ay
    lassign [centre [$b getInst]] bx by
    expr {$ax < $bx ? -1 : $ax > $bx ? 1 : 0}
  }}] $left]
  set size [expr {$::max_fanout - 1}]
  set groups [expr {int(ceil(double([llength $left]) / $size))}]
  set size [expr {int(ceil(double([llength $left]) / $groups))}]
  for {set start 0} {$start < [llength $left]} {incr start $size} {
    set group [lrange $left $start [expr {$start + $size - 1}]]
    set name [fresh_name eco_buffer ::buffers]
    set xs {}
    set ys {}
    foreach iterm $group {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    set buffer [new_buffer $name sg13g2_buf_2 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set out [odb::dbNet_create $::block "${name}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $out
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $out
    }
    touch $out
  }
  # the buffers are new loads too, and take a level of their own if there are too many
  if {[loads $net] > $::max_fanout} {
    if {$depth >= 3} {
      utl::error FLW 964 "net [$net getName] still has [loads $net] loads after three levels of buffers"
    }
    split_loads $net [expr {$depth + 1}]
  }
}
foreach net [dict values $touched] {
  if {[loads $net] > $max_fanout} {
    split_loads $net
  }
}
utl::info FLW 965 "placed [llength $added] new cells ($buffers buffers for fanout); $decaps_removed decap and\
 $fillers_removed filler cells gave way"
# slew: a new driver whose loads see more than ECO_SLEW_TARGET on placement parasitics hands them to a buffer beside
# it (trial E4: word_invert's flop drove 0.778 ns against the 0.75 ns limit at the slow corner)
estimate_parasitics -placement
set slew_buffers 0
# a base driver whose net gained loads on used spares hands only those to the buffer
foreach net [dict values $touched] {
  set driver [net_driver $net]
  if {$driver eq "" || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set own [expr {[dict exists $new_cells [$driver getInst]] || [dict exists $spare_outputs [$driver getInst]]}]
  set worst 0.0
  set loads_here {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {$own || [dict exists $new_cells $inst] || [dict exists $used_spares $inst]} {
      lappend loads_here $iterm
    }
    set pin [get_pins -quiet [$iterm getName]]
    if {$pin ne ""} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $::env(ECO_SLEW_TARGET) || [llength $loads_here] == 0} {
    continue
  }
  set name [fresh_name eco_drive slew_buffers]
  set buffer [new_buffer $name sg13g2_buf_4 {*}[centre [$driver getInst]]]
  set out [odb::dbNet_create $block "${name}_net"]
  foreach iterm $loads_here {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  touch $out
  utl::info FLW 974 "[$net getName]: slew [format %.3f $worst] ns at its loads, buffer $name beside its driver"
}

# hold on the changed endpoints, in the sign-off modes' constraints at ECO_HOLD_CORNER on placement parasitics.
# this session read its constraints on the base, so a new port has no input delay here and its paths read as
# unconstrained (cfg_invert in release 1.5's closing run, +0.022 ns at sign-off). each mode is therefore read on the
# patched database in a session of its own. a pin under ECO_HOLD_MARGIN gets a delay cell ahead of it, up to
# three, and a pin still under it or timed by no mode stops the stage
set hold_modes {}
foreach mode $::env(ECO_HOLD_MODES) {
  set sdc constraints/[$block getName]_$mode.sdc
  if {![file exists $sdc]} {
    utl::error FLW 977 "hold: mode $mode has no constraints $sdc"
  }
  dict set hold_modes $mode $sdc
}
set hold_db $::env(OBJECTS_DIR)/5_4_patch_hold.odb
set hold_pins $::env(OBJECTS_DIR)/5_4_patch_hold_pins.txt

proc eco_session {log settings} {
  if {[catch {exec env {*}$settings openroad -exit -no_splash -threads $::env(NUM_CORES) \
    $::env(FLOW_LIB)/eco_hold.tcl > $log 2>@1} message]} {
    utl::error FLW 978 "timing session failed ([lindex [split $message \n] 0]), see $log"
  }
}

# the worst hold slack of each pin over the modes, with its mode
proc hold_slacks {pins round} {
  write_db $::hold_db
  set stream [open $::hold_pins w]
  puts $stream [join [lmap iterm $pins {$iterm getName}] \n]
  close $stream
  set slacks [dict create]
  dict for {mode sdc} $::hold_modes {
    set file $::env(OBJECTS_DIR)/5_4_patch_hold_$mode.txt
    file delete $file
    eco_session $::env(LOG_DIR)/5_4_patch_hold_${mode}_$round.log [list ECO_HOLD_DB=$::hold_db \
      ECO_HOLD_CORNERS=$::env(ECO_HOLD_CORNER) ECO_HOLD_MODE=$mode ECO_HOLD_SDC=$sdc ECO_HOLD_PINS=$::hold_pins \
      ECO_HOLD_SLACKS=$file]
    set stream [open $file]
    set lines [split [string trim [read $stream]] \n]
    close $stream
    if {[lindex $lines end] ne "end"} {
      utl::error FLW 979 "hold: the $mode session's slacks end early, see $file"
    }
    foreach line [lrange $lines 0 end-1] {
      if {[regexp {^worst (\S+)$} $line -> worst]} {
        dict set ::hold_worst $mode $worst
        continue
      }
      if {![regexp {^slack (\S+) (\S+)$} $line -> name slack] || ($slack ne "INF" && ![string is double $slack])} {
        utl::error FLW 979 "hold: unread line in the $mode session's slacks: $line"
      }
      if {![dict exists $slacks $name] || [lindex [dict get $slacks $name] 0] eq "INF" \
        || ($slack ne "INF" && $slack < [lindex [dict get $slacks $name] 0])} {
        dict set slacks $name [list $slack $mode]
      }
    }
  }
  foreach iterm $pins {
    if {![dict exists $slacks [$iterm getName]]} {
      utl::error FLW 979 "hold: no slack read for [$iterm getName]"
    }
  }
  return $slacks
}

set hold_worst [dict create]
set delays 0
if {[llength $endpoints] == 0} {
  utl::error FLW 983 "hold: the patch changed no endpoint"
}
for {set round 0} {1} {incr round} {
  set slacks [hold_slacks $endpoints $round]
  set low {}
  foreach iterm $endpoints {
    lassign [dict get $slacks [$iterm getName]] slack mode
    if {$slack eq "INF"} {
      utl::error FLW 980 "hold: no mode times [$iterm getName] ($::env(ECO_HOLD_MODES)), so its constraints miss it"
    }
    if {$slack < $::env(ECO_HOLD_MARGIN)} {
      lappend low $iterm
    }
  }
  if {[llength $low] == 0} {
    break
  }
  if {$::env(ECO_METAL_ONLY)} {
    set listed [lmap iterm [lrange $low 0 4] {
      lassign [dict get $slacks [$iterm getName]] slack mode
      format "%s %.3f ns (%s)" [$iterm getName] $slack $mode
    }]
    utl::error FLW 984 "hold: [llength $low] changed endpoints under $::env(ECO_HOLD_MARGIN) ns, and a metal-only\
 change can add no delay cell: [join $listed {, }]"
  }
  if {$round == 3} {
    set listed [lmap iterm [lrange $low 0 4] {
      lassign [dict get $slacks [$iterm getName]] slack mode
      format "%s %.3f ns (%s)" [$iterm getName] $slack $mode
    }]
    utl::error FLW 981 "hold: [llength $low] changed endpoints still under $::env(ECO_HOLD_MARGIN) ns after three\
 delay cells: [join $listed {, }]"
  }
  foreach iterm $low {
    lassign [dict get $slacks [$iterm getName]] slack mode
    set name [fresh_name eco_hold delays]
    set delay [odb::dbInst_create $block [$db findMaster sg13g2_dlygate4sd3_1] $name]
    [$delay findITerm VDD] connect $vdd
    [$delay findITerm VSS] connect $vss
    set net [$iterm getNet]
    set out [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $out
    $iterm connect $out
    dict set new_cells $delay 1
    lappend added $delay
    place_cell $delay {*}[centre [$iterm getInst]]
    touch $net
    touch $out
    utl::info FLW 972 "[$iterm getName]: hold [format %.3f $slack] ns ($mode, $::env(ECO_HOLD_CORNER)), delay cell $name"
  }
}
file delete $hold_db $hold_pins

set report [open $::env(REPORTS_DIR)/5_4_patch_hold.rpt w]
puts $report "hold slack of the changed endpoints, ns, at $::env(ECO_HOLD_CORNER) on placement parasitics"
foreach iterm [lsort -command [list apply {{slacks a b} {
  expr {[lindex [dict get $slacks [$a getName]] 0] < [lindex [dict get $slacks [$b getName]] 0] ? -1 : 1}
}} $slacks] $endpoints] {
  puts $report [format "%-60s %8.4f %s" [$iterm getName] {*}[dict get $slacks [$iterm getName]]]
}
close $report
set worst_iterm [lindex [lsort -real -index 1 [lmap iterm $endpoints {
  list [$iterm getName] [lindex [dict get $slacks [$iterm getName]] 0]
}]] 0]
utl::info FLW 982 "hold at $::env(ECO_HOLD_CORNER) in [dict keys $hold_modes]: [llength $endpoints] changed endpoints,\
 worst [format %.3f [lindex $worst_iterm 1]] ns at [lindex $worst_iterm 0], $delays delay cells; level worst\
 [join [lmap mode [dict keys $hold_worst] {format "%s %.3f ns" $mode [dict get $hold_worst $mode]}] {, }]"

if {[catch {check_placement -verbose} message]} {
  utl::error FLW 966 "placement after the patch: $message"
}

# base cells stay where they were
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
    if {[dict get $base_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      utl::error FLW 967 "base cell $name moved or changed"
    }
  }
}

# the changed nets lose their wires and get guides, the rest keep theirs
global_route -end_incremental
set rerouted 0
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 968 "$rerouted nets to route"

# a metal-only change routes its nets here, with every other net held, so that the route check finds them routed
if {$::env(ECO_METAL_ONLY)} {
  source $::env(FLOW_LIB)/wires.tcl
  source $::env(FLOW_LIB)/eco_metal.tcl
  eco_metal_route $block $touched
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# the stages after the patch read the flow's constraints as read on the patched database, new ports included
eco_session $::env(LOG_DIR)/5_4_patch_sdc.log [list ECO_HOLD_DB=$::env(RESULTS_DIR)/5_4_eco.odb \
  ECO_HOLD_CORNERS=$::env(CORNERS) ECO_HOLD_SDC=$::env(RESULTS_DIR)/6_0_base.sdc \
  ECO_HOLD_WRITE=$::env(RESULTS_DIR)/5_route.sdc]
