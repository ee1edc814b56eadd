set project [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
set violations {}

proc violation {message} {
  lappend ::violations $message
}

proc finish {} {
  if {[llength $::violations] > 0} {
    puts "check_floorplan $::level: [llength $::violations] violations"
    foreach message $::violations {
      puts "  $message"
    }
    exit 1
  }
  puts "check_floorplan $::level: pass"
  exit 0
}

if {[catch {

# flow settings as the flow itself reads them
set names {MAX_ROUTING_LAYER MACRO_PLACE_HALO SCAN_CHAINS SCAN_MAX_LENGTH DIE_AREA CORE_AREA}
set printed [exec make -s -C $project -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$level/config.mk \
  {*}[lmap name $names {string cat print- $name}]]
foreach line [split $printed \n] {
  if {[regexp {^(\w+): (.*)$} $line -> name value]} {
    set setting($name) [string trim $value]
  }
}
foreach name $names {
  if {![info exists setting($name)]} {
    error "flow setting $name not found"
  }
}

source [file join $project flow outline.tcl]
source [file join $project flow lib scan.tcl]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_of {object} {
  return [list [um [$object xMin]] [um [$object yMin]] [um [$object xMax]] [um [$object yMax]]]
}

proc close_to {a b} {
  return [expr {abs($a - $b) < 0.01}]
}

lassign [box_of [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set halo [lindex $setting(MACRO_PLACE_HALO) 0]

# die and core as derived
if {[lmap value [list $die_x0 $die_y0 $die_x1 $die_y1] {format %.2f $value}] ne [lmap value $setting(DIE_AREA) {format %.2f $value}]} {
  violation "die [list $die_x0 $die_y0 $die_x1 $die_y1] differs from the flow's DIE_AREA $setting(DIE_AREA)"
}

# routing layers
if {$setting(MAX_ROUTING_LAYER) ne "Metal5"} {
  violation "MAX_ROUTING_LAYER is $setting(MAX_ROUTING_LAYER), not Metal5"
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getName] ni $signal_layers} {
      violation "net [$net getName] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# macros and their halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
# before legalization cells may still sit in a halo, so only the rows are held to it there
set legalized [expr {![info exists ::env(CHECK_GLOBAL_PLACEMENT)]}]
set objects [expr {$legalized ? [$block getInsts] : [$block getRows]}]
foreach inst $objects {
  if {$legalized && ([[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED})} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of [$macro getBBox]] mx0 my0 mx1 my1
    if {$x0 < $mx1 + $halo - 0.001 && $x1 > $mx0 - $halo + 0.001 && $y0 < $my1 + $halo - 0.001 && $y1 > $my0 - $halo + 0.001} {
      violation "[$inst getName] lies within the $halo um halo of [$macro getName]"
    }
  }
}

proc macro_under {path} {
  foreach inst $::macros {
    if {[string match "$path/*" [$inst getName]] || [$inst getName] eq $path} {
      return $inst
    }
  }
  violation "no macro $path"
  return ""
}

# macro orientation and corner: orientation, then the core or die edges it must touch
proc expect_macro {path orientation edges} {
  set inst [macro_under $path]
  if {$inst eq ""} {
    return
  }
  if {[$inst getOrient] ne $orientation} {
    violation "$path is [$inst getOrient], not $orientation"
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  foreach {edge position} $edges {
    set actual [dict get [dict create west $x0 south $y0 east $x1 north $y1] $edge]
    if {abs($actual - $position) > 0.5} {
      violation [format "%s %s edge at %.2f, expected %.2f" $path $edge $actual $position]
    }
  }
}

# pins: edge, layer, and for supply ports the layer of the grid's pins
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      lappend boxes [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
    }
  }
  return $boxes
}

proc pin_edge {x0 y0 x1 y1} {
  global die_x0 die_y0 die_x1 die_y1
  if {[close_to $x1 $die_x1]} {return east}
  if {[close_to $x0 $die_x0]} {return west}
  if {[close_to $y1 $die_y1]} {return north}
  if {[close_to $y0 $die_y0]} {return south}
  return inside
}

proc signal_pins {} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes [pin_boxes $bterm]
    if {[llength $boxes] == 0} {
      violation "[$bterm getName] has no pin"
      continue
    }
    lappend pins [$bterm getName] [lindex $boxes 0]
  }
  return $pins
}

proc check_supply_pins {layer} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set layers [lsort -unique [lmap shape [pin_boxes $bterm] {lindex $shape 0}]]
    if {$layers ne [list $layer]} {
      violation "supply pins of [$bterm getName] on $layers, not $layer"
    }
  }
}

# utilization: cells without buffers and macros over the area they are taken on, as the outline counts them
proc utilization {x0 y0 x1 y1} {
  set used 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [box_of [$inst getBBox]] ix0 iy0 ix1 iy1
    set width [expr {min($ix1, $x1) - max($ix0, $x0)}]
    set height [expr {min($iy1, $y1) - max($iy0, $y0)}]
    if {$width > 0 && $height > 0 && ![[$inst getMaster] isFiller]} {
      set used [expr {$used + $width * $height}]
    }
  }
  return [expr {$used / (($x1 - $x0) * ($y1 - $y0))}]
}

if {$level eq "agnel_channel"} {
  set used [utilization $core_x0 $core_y0 $core_x1 $core_y1]
  puts [format "utilization %.3f of the core, target %.2f" $used $partition_utilization]
  if {abs($used - $partition_utilization) > 0.05} {
    violation [format "utilization %.3f is not within 0.05 of %.2f" $used $partition_utilization]
  }

  expect_macro u_hist_pos_ram R0 [list west $core_x0 north $core_y1]
  expect_macro u_hist_pre_ram MX [list west $core_x0 south $core_y0]
  expect_macro u_pat_ram R0 [list east $core_x1 north $core_y1]

  # corridor edge on Metal5, between the Metal5 straps
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "Metal5"} {
          lappend straps [box_of $shape]
        }
      }
    }
  }
  set height [expr {$die_y1 - $die_y0}]
  foreach {name pin} [signal_pins] {
    lassign $pin layer x0 y0 x1 y1
    if {[pin_edge $x0 $y0 $x1 $y1] ne "east" || $layer ne "Metal5"} {
      violation "$name is on the [pin_edge $x0 $y0 $x1 $y1] edge on $layer, not the east edge on Metal5"
    }
    foreach strap $straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {$y0 < $sy1 && $y1 > $sy0 && $x1 > $sx0 - 1.0} {
        violation "$name overlaps a Metal5 strap"
      }
    }
    if {$name in {clk_core rst_core_n} && abs(($y0 + $y1) / 2 - $height / 2) > 0.05 * $height} {
      violation "$name is not in the middle of the east edge"
    }
    if {[regexp {^(clk_rx|rst_rx_n|rx_valid|rx_data)} $name] && ($y0 + $y1) / 2 > 0.25 * $height} {
      violation "$name is not at the south end of the east edge"
    }
  }
  check_supply_pins TopMetal1
} else {
  lassign $outline(corridor) corridor_x0 corridor_y0 corridor_x1 corridor_y1
  set used [utilization $corridor_x0 $corridor_y0 $corridor_x1 $corridor_y1]
  puts [format "utilization %.3f of the corridor, target %.2f" $used $corridor_utilization]
  if {abs($used - $corridor_utilization) > 0.05} {
    violation [format "corridor utilization %.3f is not within 0.05 of %.2f" $used $corridor_utilization]
  }

  foreach name {u_ch0 u_ch1 u_ch2 u_ch3 u_log_lo_ram u_log_hi_ram} {
    lassign $outline($name) x y orientation
    set inst [macro_under [expr {[string match u_ch* $name] ? $name : "*/$name"}]]
    if {$inst eq ""} {
      continue
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[$inst getOrient] ne $orientation || abs($x0 - $x) > 0.01 || abs($y0 - $y) > 0.01} {
      violation "$name is [$inst getOrient] at $x0 $y0, not $orientation at $x $y"
    }
  }
  foreach {west log} {u_ch0 u_log_lo_ram u_ch1 u_log_hi_ram} {
    set partition [macro_under $west]
    set sram [macro_under "*/$log"]
    if {$partition ne "" && $sram ne "" && [um [[$sram getBBox] xMin]] - [um [[$partition getBBox] xMax]] < 10.0} {
      violation "$log is less than 10 um from $west"
    }
  }

  set middle [expr {($die_x0 + $die_x1) / 2}]
  foreach {name pin} [signal_pins] {
    lassign $pin layer x0 y0 x1 y1
    set edge [pin_edge $x0 $y0 $x1 $y1]
    set centre [expr {($x0 + $x1) / 2}]
    set inside_corridor [expr {$centre > $corridor_x0 && $centre < $corridor_x1}]
    if {$layer ni $signal_layers} {
      violation "$name is on $layer"
    }
    if {[regexp {^(clk_rx|rst_rx|rx\d_)} $name]} {
      if {$edge ne "south"} {
        violation "$name is on the $edge edge, not the south edge"
      }
    } elseif {[string match tx_out* $name]} {
      if {$edge ne "south" || !$inside_corridor} {
        violation "$name is not on the south edge within the corridor"
      }
    } elseif {$edge ne "north" || !$inside_corridor} {
      violation "$name is not on the north edge within the corridor"
    }
    if {$name eq "clk_core" && abs($centre - $middle) > 0.02 * ($die_x1 - $die_x0)} {
      violation "clk_core is not in the middle of the north edge"
    }
  }
  check_supply_pins TopMetal2
}

# scan chains: traced from each scan_in through the flops' scan inputs, buffers passed through
proc scan_loads {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach bterm [$current getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend loads [list flop $inst]
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $loads
}

set first_stages [first_stage_flops $block [synchronizer_paths $::env(CHECK_NETLIST) [$block getName]]]
set scanned [scan_flops $block]
array set in_chain {}
foreach item $setting(SCAN_CHAINS) {
  lassign [split $item :] domain spec
  foreach chain [expand_chain_list $spec] {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      violation "scan_in\[$chain\] drives no chain"
      continue
    }
    set net [$scan_in getNet]
    set length 0
    set domains {}
    set last ""
    set ended ""
    while {$ended eq ""} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        violation "chain $chain branches or breaks after $length flops"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set ended $object
        break
      }
      if {[info exists in_chain($object)]} {
        violation "chain $chain meets a flop twice"
        break
      }
      set in_chain($object) $chain
      incr length
      lappend domains [clock_root [$object findITerm CLK]]
      set last $object
      set net [[$object findITerm Q] getNet]
    }
    set domains [lsort -unique $domains]
    if {$ended ne "scan_out\[$chain\]"} {
      violation "chain $chain ends on $ended, not scan_out\[$chain\]"
    }
    if {$length > $setting(SCAN_MAX_LENGTH) || $length > 320} {
      violation "chain $chain holds $length flops, more than 320"
    }
    if {$domains ne [list $domain]} {
      violation "chain $chain is clocked by $domains, not $domain alone"
    }
    if {$last ne "" && [lsearch -exact $first_stages [$last getName]] >= 0} {
      violation "chain $chain ends on the synchronizer first stage [$last getName]"
    }
    puts "chain $chain: $domain, $length flops"
    if {![info exists chains_in($domain)]} {
      set chains_in($domain) 0
    }
    incr chains_in($domain)
  }
}
foreach domain [lsort [array names chains_in]] {
  puts "$domain: $chains_in($domain) chains"
}
set unchained 0
foreach flop $scanned {
  if {![info exists in_chain($flop)] && ![string match spare_* [$flop getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  violation "$unchained scan flops are on no chain"
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
    violation "[$inst getName] is not a scan flop"
    break
  }
}

} message]} {
  puts "check_floorplan $level: cannot run: $message"
  exit 1
}

finish
