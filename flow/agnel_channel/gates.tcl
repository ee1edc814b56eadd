# regional gates beside the clock pin, fixed before placement so that their enable flops gather there
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set pin_box [[$block findBTerm clk_core] getBBox]
set y [expr {[$core yMin] + (([$pin_box yCenter] - [$core yMin]) / $row_height) * $row_height}]

# the row's orientation, so that the gates' supply pins meet their own rails
set orient ""
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] == $y} {
    set orient [$row getOrient]
  }
}
if {$orient eq ""} {
  utl::error FLW 733 "no row starts at the clock pin's height"
}

# cells already fixed in that row: taps and end caps
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {NONE UNPLACED SUGGESTED PLACED} && [$box yMin] == $y} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
proc free_at {x width} {
  upvar taken taken
  foreach span $taken {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

set x [expr {[$core xMin] + (([$core xMax] - [dbu 10.0] - [$core xMin]) / $site_width) * $site_width}]
foreach name {u_datapath_gate/u_cell u_histogram_gate/u_cell} {
  set gate [$block findInst $name]
  if {$gate eq "NULL"} {
    utl::error FLW 732 "no regional gate $name"
  }
  set width [[$gate getMaster] getWidth]
  set x [expr {$x - $width}]
  while {![free_at $x $width]} {
    set x [expr {$x - $site_width}]
  }
  $gate setOrient $orient
  $gate setLocation $x $y
  $gate setPlacementStatus FIRM
  lappend taken [list $x [expr {$x + $width}]]
  utl::info FLW 731 [format "%s at %.2f %.2f" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set x [expr {$x - 4 * $site_width}]
}
