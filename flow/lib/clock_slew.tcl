# the tree builder sizes by tree level, not by load, and leaves a few buffers on long wires above their
# slew. each clock buffer whose loads see more than the target at the slow corner is taken one size up,
# until none does or it is the largest
set clock_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_slew_target $::env(CLOCK_SLEW_TARGET)
set scenes [sta::scenes]
set db [ord::get_db]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_net_slew {net scenes} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins -quiet [$iterm getName /]]
    if {$pin eq ""} {
      continue
    }
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $transition $scenes max 0 4])}]
      }
    }
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  set upsized {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "" || [$driver isFixed]} {
      continue
    }
    set size [lsearch $clock_sizes [[$driver getMaster] getName]]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} {
      continue
    }
    if {[clock_net_slew $net $scenes] > $clock_slew_target} {
      $driver swapMaster [$db findMaster [lindex $clock_sizes [expr {$size + 1}]]]
      lappend upsized [$driver getName]
    }
  }
  estimate_parasitics -placement
  utl::info FLW 845 "clock slew round $round: [llength $upsized] buffers upsized"
  if {[llength $upsized] == 0} {
    break
  }
}

set worst 0.0
set worst_net ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" && [clock_driver $net] ne ""} {
    set slew [clock_net_slew $net $scenes]
    if {$slew > $worst} {
      set worst $slew
      set worst_net [$net getName]
    }
  }
}
utl::info FLW 846 [format "worst clock slew %.3f ns on %s, target %.3f ns" $worst $worst_net $clock_slew_target]
