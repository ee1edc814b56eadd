# spare set: label, master, and the tie value of each input. the values put every gate in its state of least
# leakage at the typical corner. the flop is held in reset with its clock low, so it clocks nothing and no chain
# can reach it
set ::spare_set {
  nand2 sg13g2_nand2_2 {A 1 B 0}
  nor2 sg13g2_nor2_2 {A 1 B 1}
  or2 sg13g2_or2_1 {A 1 B 1}
  aoi21 sg13g2_a21oi_1 {A1 1 A2 0 B1 0}
  inv2 sg13g2_inv_2 {A 0}
  inv4 sg13g2_inv_4 {A 0}
  buf4 sg13g2_buf_4 {A 1}
  mux2 sg13g2_mux2_1 {A0 0 A1 1 S 0}
  flop sg13g2_sdfrbpq_1 {CLK 0 RESET_B 0 SCE 0 D 0 SCD 0}
}

# logic likeliest to change, by level: region name and instance patterns
set ::spare_units(agnel_channel) {
  control {u_chan_ctrl/*}
  lock {u_upat_lock/*}
  hist_pos {u_hist_pos/*}
  hist_pre {u_hist_pre/*}
}
set ::spare_units(agnel_ed) {
  regfile {u_reg_file/*}
  apb {u_apb_slave/*}
  histogram {u_fec_stats/histogram* u_fec_stats/bin* u_fec_stats/cw*}
}

proc spare_overlap {a0 a1 b0 b1} {
  return [expr {max(0, min($a1, $b1) - max($a0, $b0))}]
}

# rows less macros, their halos and hard blockages: {x0 x1 y0 y1} in dbu
proc spare_free_segments {block} {
  set obstacles {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend obstacles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
      lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box xMax] + [$halo xMax]}] \
        [expr {[$box yMin] - [$halo yMin]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
  }

  set segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 ox1 oy0 oy1
      if {$oy0 >= $y1 || $oy1 <= $y0} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {min($x1, $ox0) > $x0} {
          lappend kept [list $x0 [expr {min($x1, $ox0)}]]
        }
        if {max($x0, $ox1) < $x1} {
          lappend kept [list [expr {max($x0, $ox1)}] $x1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lappend segments [list {*}$piece $y0 $y1]
    }
  }
  return $segments
}

proc spare_free_area {segments x0 y0 x1 y1} {
  set area 0.0
  foreach segment $segments {
    lassign $segment sx0 sx1 sy0 sy1
    set area [expr {$area + double([spare_overlap $sx0 $sx1 $x0 $x1]) * [spare_overlap $sy0 $sy1 $y0 $y1]}]
  }
  return $area
}

# a row whose free segment holds [x0, x1] at height y
proc spare_row_holds {segments y x0 x1} {
  foreach segment $segments {
    lassign $segment sx0 sx1 sy0 sy1
    if {$y >= $sy0 && $y < $sy1 && $x0 >= $sx0 && $x1 <= $sx1} {
      return $sy0
    }
  }
  return ""
}

# standard cells as {x y area} at their centers, fill and taps aside
proc spare_cell_list {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
      [expr {double([$master getWidth]) * [$master getHeight]}]]
  }
  return $cells
}

proc spare_cells_in {cells x0 y0 x1 y1} {
  set count 0
  set area 0.0
  foreach cell $cells {
    lassign $cell x y cell_area
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      incr count
      set area [expr {$area + $cell_area}]
    }
  }
  return [list $count $area]
}

# the box that holds the middle 80% of a unit's cells in x and in y, and the cells' centres
proc spare_unit_box {block patterns} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
        break
      }
    }
  }
  set count [llength $xs]
  if {$count == 0} {
    return {}
  }
  set points [lmap x $xs y $ys {list $x $y}]
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {int(0.1 * ($count - 1))}]
  set high [expr {int(ceil(0.9 * ($count - 1)))}]
  return [list $count [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high] $points]
}

# a place for a set centred on x near y: its left edge and the lower of two rows with room
proc spare_room {segments x y width row_height} {
  set left [expr {round($x - $width / 2.0)}]
  set lower [spare_row_holds $segments $y $left [expr {$left + $width}]]
  if {$lower eq "" || [spare_row_holds $segments [expr {$lower + $row_height}] $left [expr {$left + $width}]] eq ""} {
    return ""
  }
  return [list $left $lower]
}

proc spare_pick {candidates sets} {
  set found [llength $candidates]
  set places {}
  for {set index 0} {$index < $sets} {incr index} {
    lappend places [lindex $candidates [expr {int(($index + 0.5) * $found / $sets)}]]
  }
  return $places
}

# places for a unit's sets among its own cells, in bands of 20 rows taken in turn, so that the sets
# follow the unit's density
proc spare_unit_places {segments x0 y0 x1 y1 sets width row_height points} {
  set band [expr {20 * $row_height}]
  set keyed {}
  foreach point $points {
    lassign $point x y
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
      continue
    }
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $x $y]
  }
  set candidates {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $item row key x y
    set place [spare_room $segments $x $y $width $row_height]
    if {$place ne ""} {
      lappend candidates $place
    }
  }
  if {[llength $candidates] < $sets} {
    return {}
  }
  return [spare_pick $candidates $sets]
}

# places for a tile's sets, spread over it: the centres of a grid, refined until enough of them
# leave room for a set on two rows, and an even choice among those
proc spare_places {segments x0 y0 x1 y1 sets width row_height} {
  set aspect [expr {double($x1 - $x0) / max(1, $y1 - $y0)}]
  for {set scale 1.0} {$scale <= 6.0} {set scale [expr {$scale * 1.25}]} {
    set columns [expr {max(1, int(ceil(sqrt($sets * $aspect) * $scale)))}]
    set rows [expr {max(1, int(ceil(sqrt($sets / $aspect) * $scale)))}]
    set pitch_x [expr {double($x1 - $x0) / $columns}]
    set pitch_y [expr {double($y1 - $y0) / $rows}]
    set candidates {}
    for {set row 0} {$row < $rows} {incr row} {
      set order {}
      for {set column 0} {$column < $columns} {incr column} {
        lappend order $column
      }
      if {$row % 2} {
        set order [lreverse $order]
      }
      foreach column $order {
        set place [spare_room $segments [expr {$x0 + ($column + 0.5) * $pitch_x}] \
          [expr {round($y0 + ($row + 0.5) * $pitch_y)}] $width $row_height]
        if {$place ne ""} {
          lappend candidates $place
        }
      }
    }
    if {[llength $candidates] >= $sets} {
      return [spare_pick $candidates $sets]
    }
  }
  return {}
}

# one set at x, y: gates and ties on two rows, every input on a tie of the set, outputs open
proc spare_place_set {block prefix x y row_height site_width orients} {
  global spare_set
  set x [expr {$x - ($x - [[$block getCoreArea] xMin]) % $site_width}]
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]
  set db [ord::get_db]

  set ties {}
  foreach {label master_name pin} {tiehi sg13g2_tiehi L_HI tielo sg13g2_tielo L_LO flop_tielo sg13g2_tielo L_LO} {
    set tie [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$label"]
    set net [odb::dbNet_create $block "${prefix}_${label}_net"]
    [$tie findITerm $pin] connect $net
    dict set ties $label [list $tie $net]
  }

  set cells {}
  foreach {label master_name pins} $spare_set {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$label"]
    foreach {pin value} $pins {
      if {$label eq "flop"} {
        set tie flop_tielo
      } elseif {$value} {
        set tie tiehi
      } else {
        set tie tielo
      }
      [$inst findITerm $pin] connect [lindex [dict get $ties $tie] 1]
    }
    lappend cells $inst
  }
  foreach label {tiehi tielo flop_tielo} {
    lappend cells [lindex [dict get $ties $label] 0]
  }

  # two rows of about half the set's width each
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  set cursor $x
  set level $y
  foreach inst $cells {
    if {$cursor > $x && $cursor - $x + [[$inst getMaster] getWidth] > $total / 2 + $site_width * 4} {
      set cursor $x
      incr level $row_height
    }
    [$inst findITerm VDD] connect $vdd
    [$inst findITerm VSS] connect $vss
    if {[dict exists $orients $level]} {
      $inst setOrient [dict get $orients $level]
    }
    $inst setLocation $cursor $level
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
  }
  return $cells
}

proc insert_spares {{tile_um 300} {ratio 0.01} {ceiling 0.80}} {
  global spare_set spare_units
  set block [ord::get_db_block]
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]
  if {![info exists spare_units($level)]} {
    utl::error FLW 921 "no spare regions are defined for $level"
  }
  foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
      utl::error FLW 922 "$level has no $net net for the spares"
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      utl::error FLW 923 "$level already holds spare cells ([$inst getName])"
    }
  }

  set db [ord::get_db]
  set set_area 0.0
  set set_width 0
  set set_cells [expr {[llength $spare_set] / 3 + 3}]
  foreach master_name [concat [lmap {label master pins} $spare_set {set master}] sg13g2_tiehi sg13g2_tielo sg13g2_tielo] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 924 "no master $master_name for the spares"
    }
    set set_area [expr {$set_area + double([$master getWidth]) * [$master getHeight]}]
    incr set_width [$master getWidth]
  }
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set footprint [expr {($set_width / 2 / $site_width + 5) * $site_width}]
  set orients {}
  foreach row [$block getRows] {
    dict set orients [[$row getBBox] yMin] [$row getOrient]
  }

  set segments [spare_free_segments $block]
  set cells [spare_cell_list $block]

  # regions: the units first, so that the tiles count their spares, then the tiles over the free rows
  set regions {}
  foreach {name patterns} $spare_units($level) {
    set unit [spare_unit_box $block $patterns]
    if {$unit eq {}} {
      utl::error FLW 925 "no cell of $level matches $patterns for spare region $name"
    }
    lassign $unit count x0 y0 x1 y1 points
    lappend regions [list $name $x0 $y0 $x1 $y1 $count $points]
  }
  set x0 [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 1}]]
  set y0 [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 3}]]
  set columns [expr {max(1, round(double($x1 - $x0) / ($tile_um * $dbu)))}]
  set rows [expr {max(1, round(double($y1 - $y0) / ($tile_um * $dbu)))}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tx0 [expr {$x0 + ($x1 - $x0) * $column / $columns}]
      set tx1 [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}]
      set ty0 [expr {$y0 + ($y1 - $y0) * $row / $rows}]
      set ty1 [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]
      lappend regions [list "tile${column}_$row" $tx0 $ty0 $tx1 $ty1 "" {}]
    }
  }

  set total_cells 0
  set total_area 0.0
  set spares {}
  foreach region $regions {
    lassign $region name rx0 ry0 rx1 ry1 unit_cells points
    set free [spare_free_area $segments $rx0 $ry0 $rx1 $ry1]
    lassign [spare_cells_in $cells $rx0 $ry0 $rx1 $ry1] region_cells region_area
    # a tile that is nearly all macro or blockage gets no set, a unit's box always does
    if {$unit_cells eq "" && $free < 20 * $set_area} {
      utl::info FLW 926 [format "spares %s: %.0f um2 of free rows, too few for a set, none placed" $name \
        [expr {$free / $dbu / $dbu}]]
      continue
    }
    set base [expr {$unit_cells eq "" ? $region_cells : $unit_cells}]
    set sets [expr {max(1, int(ceil($ratio * $base / $set_cells)))}]
    set before [expr {$region_area / $free}]
    set after [expr {($region_area + $sets * $set_area) / $free}]
    if {$after > $ceiling} {
      utl::error FLW 927 [format "spare region %s cannot take its group: %d sets bring it from %.1f%% to %.1f%%, over %.0f%%" \
        $name $sets [expr {100 * $before}] [expr {100 * $after}] [expr {100 * $ceiling}]]
    }
    if {$unit_cells eq ""} {
      set places [spare_places $segments $rx0 $ry0 $rx1 $ry1 $sets $footprint $row_height]
    } else {
      set places [spare_unit_places $segments $rx0 $ry0 $rx1 $ry1 $sets $footprint $row_height $points]
    }
    if {$places eq {}} {
      utl::error FLW 928 "spare region $name cannot take its group: no room for $sets sets on its free rows"
    }

    set index 0
    foreach place $places {
      lassign $place x y
      foreach inst [spare_place_set $block "spare_${name}_$index" $x $y $row_height $site_width $orients] {
        lappend spares $inst
        set box [$inst getBBox]
        lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
          [expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]]
      }
      incr index
    }
    set count [expr {$sets * $set_cells}]
    set area [expr {$sets * $set_area / $dbu / $dbu}]
    incr total_cells $count
    set total_area [expr {$total_area + $area}]
    utl::info FLW 929 [format "spares %s: %d sets, %d cells, %.1f um2, %.2f%% of %d cells, utilization %.1f%% to %.1f%%" \
      $name $sets $count $area [expr {100.0 * $count / max(1, $base)}] $base [expr {100 * $before}] [expr {100 * $after}]]
  }

  # the flops stay free, because the tree builder stops on a held flop (ODB-0370). an ECO must clear
  # dont_touch on a spare before it reconnects one
  set held {}
  foreach inst $spares {
    if {![string match *_flop [$inst getName]]} {
      lappend held [$inst getName]
    }
  }
  set_dont_touch [get_cells $held]

  set level_cells [llength [spare_cell_list $block]]
  utl::info FLW 930 [format "spares in %s: %d cells, %.1f um2, %.2f%% of %d cells" $level $total_cells $total_area \
    [expr {100.0 * $total_cells / ($level_cells - $total_cells)}] [expr {$level_cells - $total_cells}]]
}
