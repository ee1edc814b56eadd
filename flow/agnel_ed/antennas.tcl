# the partition's abstract carries no antenna areas, so the antenna check cannot see the gates inside it or
# the gates that its outputs drive. a diode on every net that crosses its edge, beside the partition pin
# for an input and beside each load for an output, covers both ends
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pin [$diode_master findMTerm A]
set count 0

proc add_diode {net x y} {
  upvar block block diode_master diode_master count count
  set inst [odb::dbInst_create $block $diode_master "partition_antenna_$count"]
  incr count
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "agnel_channel"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_diode $net [$box xMin] [$box yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && [$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
utl::info FLW 811 "$count antenna diodes on the partitions' nets"

global_connect
detailed_placement
utl::info FLW 812 "placement violations after the diodes: [check_placement -verbose]"
