set project [file normalize [file join [file dirname [info script]] ..]]

if {[catch {

set level $::env(UTIL_LEVEL)
set db_file $::env(UTIL_DB)
set report_file $::env(UTIL_REPORT)
if {![file isfile $db_file]} {
  error "no database $db_file"
}
source [file join $project flow outline.tcl]
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  error "$db_file holds no $level"
}
set dbu [$block getDbUnitsPerMicron]

proc box_of {object} {
  set scale [expr {double($::dbu)}]
  return [list [expr {[$object xMin] / $scale}] [expr {[$object yMin] / $scale}] \
    [expr {[$object xMax] / $scale}] [expr {[$object yMax] / $scale}]]
}

# partition core or top corridor, as the outline derives it
lassign [box_of [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
if {$level eq "agnel_channel"} {
  set region [list $core_x0 $core_y0 $core_x1 $core_y1]
  set region_name core
  set target $partition_utilization
} else {
  set region $outline(corridor)
  set region_name corridor
  set target $corridor_utilization

  # corridor between the partitions
  set west 0.0
  set east 1e9
  foreach name {u_ch0 u_ch1 u_ch2 u_ch3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no partition $name"
    }
    lassign [box_of [$inst getBBox]] x0 y0 x1 y1
    if {[lindex $outline($name) 2] eq "R0"} {
      set west [expr {max($west, $x1)}]
    } else {
      set east [expr {min($east, $x0)}]
    }
  }
  if {abs($west - [lindex $region 0]) > 0.01 || abs($east - [lindex $region 2]) > 0.01 ||
      abs($core_y0 - [lindex $region 1]) > 0.01 || abs($core_y1 - [lindex $region 3]) > 0.01} {
    error "corridor $region of the outline is not between the partitions ($west to $east) and the core's edges"
  }
}
lassign $region x0 y0 x1 y1
set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]

# cell and macro area, fill and tap left out
set area [dict create cells 0.0 buffers 0.0 macros 0.0]
set count [dict create cells 0 buffers 0 macros 0 outside 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    error "[$inst getName] is not placed"
  }
  lassign [box_of [$inst getBBox]] ix0 iy0 ix1 iy1
  set width [expr {min($ix1, $x1) - max($ix0, $x0)}]
  set height [expr {min($iy1, $y1) - max($iy0, $y0)}]
  if {$width <= 0 || $height <= 0} {
    if {![$master isBlock]} {
      dict incr count outside
    }
    continue
  }
  set kind [expr {[$master isBlock] ? "macros" : "cells"}]
  dict set area $kind [expr {[dict get $area $kind] + $width * $height}]
  dict incr count $kind
  if {[string match sg13g2_buf_* [$master getName]]} {
    dict set area buffers [expr {[dict get $area buffers] + $width * $height}]
    dict incr count buffers
  }
}
if {[dict get $count cells] == 0 || $region_area <= 0} {
  error "no cells in the $region_name"
}

set with [expr {([dict get $area cells] + [dict get $area macros]) / $region_area}]
set without [expr {([dict get $area cells] - [dict get $area buffers] + [dict get $area macros]) / $region_area}]
set lines [list \
  [format "REPORT %-44s %11.1f%%   target %.0f%%" "utilization $level, cells and macros" [expr {100 * $with}] [expr {100 * $target}]] \
  [format "REPORT %-44s %11.1f%%   target %.0f%%" "utilization $level, without buffers" [expr {100 * $without}] [expr {100 * $target}]]]

set file [open $report_file w]
puts $file "utilization of $level, [file normalize $db_file]"
if {[info exists ::env(UTIL_RUN)]} {
  puts $file "run $::env(UTIL_RUN)"
}
if {![catch {exec git -C $project rev-parse --short HEAD} commit]} {
  puts $file "commit $commit"
}
puts $file [format "\n%-24s %10s %14s" item count "area um2"]
puts $file [format "%-24s %10s %14.0f" $region_name "" $region_area]
puts $file [format "%-24s %10d %14.0f" "standard cells" [dict get $count cells] [dict get $area cells]]
puts $file [format "%-24s %10d %14.0f" "of them buffers" [dict get $count buffers] [dict get $area buffers]]
puts $file [format "%-24s %10d %14.0f" macros [dict get $count macros] [dict get $area macros]]
puts $file [format "%-24s %10d" "cells outside the $region_name" [dict get $count outside]]
puts $file "\nfill and tap cells are not counted; buffers are the sg13g2_buf cells, clock buffers among them\n"
puts $file [join $lines \n]
close $file
puts [join $lines \n]

} message]} {
  puts "FAIL utilization: cannot run: $message"
  exit 1
}
