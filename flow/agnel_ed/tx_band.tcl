source [file join $::env(FLOW_LIB) .. outline.tcl]
source $::env(FLOW_LIB)/macros.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
lassign $outline(corridor) corridor_west - corridor_east -

# the transmit register stage takes tx_in at the north edge and drives tx_out at the south edge, 1,750 um
# apart. placed freely its flops gathered at the north end and each drove about 1.6 mm (first full pass). they
# are placed here, fixed, in a band across the strip just south of its middle, which splits the distance in
# two: each flop with its reset tie cell on its west side, in bit order, rows filled to half. (a placement region in place of
# fixed cells stopped global placement: GPL-0304 with the region's density taken as negative.) this runs after
# the rows are cut around the macros, which leaves a row with fixed cells in it uncut
set strip_west 0
foreach name {u_log_lo_ram u_log_hi_ram} {
  set strip_west [expr {max($strip_west, [[[find_macro "*/$name"] getBBox] xMax] + [microns_to_dbu 40.0])}]
}
set strip_east [expr {[microns_to_dbu $corridor_east] - [microns_to_dbu 10.0]}]
set strip_west [expr {$strip_west + [microns_to_dbu 10.0]}]
set tx_pairs {}
set tx_width 0
foreach inst [$block getInsts] {
  if {![regexp {^u_tx_stage/tx_out\\?\[(\d+)\\?\]\$_DFF_P_$} [$inst getName] -> bit]} {
    continue
  }
  set tie ""
  set net [[$inst findITerm RESET_B] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || [[$tie getMaster] getName] ne "sg13g2_tiehi"} {
    utl::error FLW 743 "[$inst getName] has no reset tie cell of its own"
  }
  lappend tx_pairs [list $bit $inst $tie]
  set tx_width [expr {$tx_width + [[$inst getMaster] getWidth] + [[$tie getMaster] getWidth]}]
}
if {[llength $tx_pairs] != 136} {
  utl::error FLW 741 "found [llength $tx_pairs] flops of u_tx_stage, not 136"
}
set tx_pairs [lsort -integer -index 0 $tx_pairs]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set band_rows [expr {int(ceil(2.0 * $tx_width / ($strip_east - $strip_west)))}]
set per_row [expr {int(ceil([llength $tx_pairs] / double($band_rows)))}]
set pitch [expr {(($strip_east - $strip_west) / $per_row / $site_width) * $site_width}]
set band_top [expr {[$core yMin] + (([microns_to_dbu [expr {[lindex $outline(top_die) 3] / 2.0 - 20.0}]] - [$core yMin]) / $row_height) * $row_height}]
set index 0
foreach pair $tx_pairs {
  lassign $pair bit flop tie
  set y [expr {$band_top - (1 + $index / $per_row) * $row_height}]
  set x [expr {[$core xMin] + (($strip_west + ($index % $per_row) * $pitch - [$core xMin]) / $site_width) * $site_width}]
  set orient ""
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      set orient [$row getOrient]
    }
  }
  if {$orient eq ""} {
    utl::error FLW 744 "no row at y [expr {$y / 1000.0}] um for u_tx_stage"
  }
  # the tie cell first: repair may upsize the flop in place, and it then grows away from its tie
  foreach cell [list $tie $flop] {
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus FIRM
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr index
}
utl::info FLW 742 [format "u_tx_stage: 136 flops and their tie cells fixed in %d rows below y %.2f um, %d a row" \
  $band_rows [expr {$band_top / 1000.0}] $per_row]
