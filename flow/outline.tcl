# cell area of the synthesis without buffers, every flop counted as its mux-D twin, um2
set partition_cell_area 294406.0
set top_cell_area 391751.0

set sram_1p {416.64 118.78}
set sram_2p {702.83 136.97}
set partition_macro_area [expr {2 * [lindex $sram_2p 0] * [lindex $sram_2p 1] + [lindex $sram_1p 0] * [lindex $sram_1p 1]}]
set corridor_macro_area [expr {2 * [lindex $sram_2p 0] * [lindex $sram_2p 1]}]

# targets
set partition_utilization 0.54
set corridor_utilization 0.50
set aspect_ratio 1.7

# grid: sites 0.48 x 3.78, horizontal tracks 0.42
set site_width 0.48
set row_height 3.78
set track_y 0.42

# margins and gaps on the site and row grids, since the core snaps to them
set die_margin_x 20.16
set die_margin_y 22.68
set partition_gap 37.8
set partition_inset_x 4.80
set partition_inset_y 3.78
set log_sram_clearance 10.08

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_nearest {value step} {
  return [expr {round($value / $step) * $step}]
}

proc rounded {args} {
  return [lmap value $args {expr {[string is double -strict $value] ? [format %.3f $value] + 0 : $value}}]
}

# partition core and corridor areas
set partition_core_area [expr {($partition_cell_area + $partition_macro_area) / $partition_utilization}]
set corridor_area [expr {($top_cell_area + $corridor_macro_area) / $corridor_utilization}]

# die width less aspect ratio times die height, for a partition core of the given size
proc outline_error {core_width core_height corridor_area inset_x inset_y gap margin_x margin_y aspect_ratio} {
  set width [expr {$core_width + 2 * $inset_x}]
  set height [expr {$core_height + 2 * $inset_y}]
  set corridor_height [expr {2 * $height + $gap}]
  set corridor_width [expr {$corridor_area / $corridor_height}]
  set die_width [expr {2 * $width + $corridor_width + 2 * $margin_x}]
  set die_height [expr {$corridor_height + 2 * $margin_y}]
  return [expr {$die_width - $aspect_ratio * $die_height}]
}

# core height for the aspect ratio, with the core width following its area or held fixed
proc solve_core_height {fixed_width partition_core_area args} {
  set low 100.0
  set high 4000.0
  for {set step 0} {$step < 60} {incr step} {
    set middle [expr {($low + $high) / 2}]
    set width [expr {$fixed_width > 0 ? $fixed_width : $partition_core_area / $middle}]
    if {[outline_error $width $middle {*}$args] > 0} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $low
}

set outline_terms [list $corridor_area $partition_inset_x $partition_inset_y $partition_gap $die_margin_x $die_margin_y \
  $aspect_ratio]

# the north edge holds both the position histogram and the pattern sram, a halo apart
set macro_halo 40.0
set minimum_core_width [snap_up [expr {[lindex $sram_2p 0] + $macro_halo + [lindex $sram_1p 0]}] $site_width]

# partition at its utilization, widened to the north macros if it falls short and made taller to keep
# the aspect ratio, which leaves it below its utilization
set core_height [solve_core_height 0 $partition_core_area {*}$outline_terms]
set core_width [snap_up [expr {$partition_core_area / $core_height}] $site_width]
if {$core_width < $minimum_core_width} {
  set core_width $minimum_core_width
  set core_height [solve_core_height $core_width $partition_core_area {*}$outline_terms]
}
set core_height [snap_nearest $core_height $row_height]
set core_width [expr {max($core_width, [snap_up [expr {$partition_core_area / $core_height}] $site_width])}]
set partition_width [expr {$core_width + 2 * $partition_inset_x}]
set partition_height [expr {$core_height + 2 * $partition_inset_y}]

# corridor and die
set corridor_height [expr {2 * $partition_height + $partition_gap}]
set corridor_width [snap_up [expr {$corridor_area / $corridor_height}] $site_width]
set die_width [expr {2 * $partition_width + $corridor_width + 2 * $die_margin_x}]
set die_height [expr {$corridor_height + 2 * $die_margin_y}]
set corridor_west [expr {$die_margin_x + $partition_width}]
set corridor_east [expr {$corridor_west + $corridor_width}]

set outline(partition_die) [rounded 0 0 $partition_width $partition_height]
set outline(partition_core) [rounded $partition_inset_x $partition_inset_y \
  [expr {$partition_width - $partition_inset_x}] [expr {$partition_height - $partition_inset_y}]]
set outline(partition_utilization) [expr {($partition_cell_area + $partition_macro_area) / ($core_width * $core_height)}]
set outline(top_die) [rounded 0 0 $die_width $die_height]
set outline(top_core) [rounded $die_margin_x $die_margin_y \
  [expr {$die_width - $die_margin_x}] [expr {$die_height - $die_margin_y}]]
set outline(corridor) [rounded $corridor_west $die_margin_y $corridor_east [expr {$die_height - $die_margin_y}]]
set outline(corridor_utilization) [expr {($top_cell_area + $corridor_macro_area) / ($corridor_width * $corridor_height)}]
set outline(aspect_ratio) [expr {$die_width / $die_height}]

# partition places at the top: lower left corner of the outline and orientation
set north_y [expr {$die_margin_y + $partition_height + $partition_gap}]
set outline(u_ch0) [rounded $die_margin_x $die_margin_y R0]
set outline(u_ch1) [rounded $die_margin_x $north_y R0]
set outline(u_ch2) [rounded $corridor_east $north_y MY]
set outline(u_ch3) [rounded $corridor_east $die_margin_y MY]

# the top's TopMetal2 straps, a VDD and VSS pair a pitch, come a whole number of half pitches apart between the
# south and north partitions, so that every partition sees them at the same height and keeps the same lanes free
# of its own fill. the half pitch is the one nearest 25.2 um
set strap_offset 12.0
set strap_half_pitch [expr {($north_y - $die_margin_y) / round(($north_y - $die_margin_y) / 25.2)}]
set outline(top_straps) [rounded $strap_offset [expr {2 * $strap_half_pitch}]]
set outline(partition_strap_lanes) [rounded $strap_offset $strap_half_pitch]

# log sram column, rotated, split at the center line in line with the west channel
set log_x [expr {$corridor_west + $log_sram_clearance}]
set center_y [expr {$die_height / 2}]
set outline(u_log_hi_ram) [rounded $log_x [expr {$center_y + $partition_gap / 2}] R90]
set outline(u_log_lo_ram) [rounded $log_x [snap_down [expr {$center_y - $partition_gap / 2 - [lindex $sram_2p 0]}] $track_y] R90]

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  if {$argc == 0} {
    foreach key [lsort [array names outline]] {
      puts [format "%-24s %s" $key $outline($key)]
    }
  } else {
    puts [join [lmap key $argv {set outline($key)}] \n]
  }
}
