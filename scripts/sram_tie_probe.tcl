# probe of the top's global route with the log srams' tie cells beside their pins (make sram-tie-probe).
# reads the top after global route (PROBE_DB, 5_1_grt.odb), reports how far each tie cell of a log sram and each
# other cell on a log sram's signal pin lies from that pin, moves each tie cell to the first row beside its pin
# (east of the 40 um keepout of keepout.tcl), legalises, and routes globally again with the flow's layers and
# adjustments (PROBE_ADJUSTMENTS). with PROBE_MOVE=0 it routes the database as it is, the reference at the same
# thread count. the database is not written: the probe measures, the flow is unchanged.
# it stops on any error, and when it finds no tie cell on a log sram or no final congestion figure
foreach name {PROBE_DB PROBE_ADJUSTMENTS PROBE_REPORT PROBE_MOVE} {
  if {![info exists ::env($name)]} {
    utl::error FLW 1101 "sram_tie_probe: $name is not set"
  }
}
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round(40.5 * $dbu)}]

proc is_log_sram {inst} {
  return [expr {[[$inst getMaster] isBlock] && [string match *log_*_ram* [$inst getName]]}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# tie cells whose only load is a pin of a log sram, with that pin
proc sram_ties {block} {
  set ties {}
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set out [output_iterm $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm ne $out} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [is_log_sram [[lindex $loads 0] getInst]]} {
      lappend ties [list $inst [lindex $loads 0]]
    }
  }
  return $ties
}

proc distance {a b} {
  return [expr {abs([$a xMin] - [$b xMax]) + abs([$a yMin] - [$b yMin])}]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set ties [sram_ties $block]
if {[llength $ties] == 0} {
  utl::error FLW 1102 "sram_tie_probe: no tie cell on a log sram in $::env(PROBE_DB)"
}
set report [open $::env(PROBE_REPORT) w]
puts $report "sram tie probe on $::env(PROBE_DB)"

# how far the placer left each tie cell and the nearest cell of each signal pin
set before {}
foreach pair $ties {
  lassign $pair tie pin
  lappend before [expr {[distance [$tie getBBox] [$pin getBBox]] / double($dbu)}]
}
foreach inst [$block getInsts] {
  if {![is_log_sram $inst]} {
    continue
  }
  set nearest {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set best ""
    set tied 0
    foreach other [$net getITerms] {
      if {$other eq $pin} {
        continue
      }
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
      set d [expr {[distance [$other getBBox] [$pin getBBox]] / double($dbu)}]
      if {$best eq "" || $d < $best} {
        set best $d
      }
    }
    if {!$tied && $best ne ""} {
      lappend nearest $best
    }
  }
  puts $report [format "%s: %d signal pins, nearest cell median %.1f um, worst %.1f um" [$inst getName] \
    [llength $nearest] [median $nearest] [lindex [lsort -real $nearest] end]]
}
puts $report [format "tie cells on the log srams: %d, distance to their pin median %.1f um, sum %.1f um" \
  [llength $ties] [median $before] [tcl::mathop::+ {*}$before]]

# each tie cell to the first row beside its pin, then legalised
if {$::env(PROBE_MOVE)} {
  foreach pair $ties {
    lassign $pair tie pin
    $tie setLocation [expr {[[[$pin getInst] getBBox] xMax] + $keepout}] [[$pin getBBox] yMin]
  }
  detailed_placement
  check_placement
  set after {}
  foreach pair $ties {
    lassign $pair tie pin
    lappend after [expr {[distance [$tie getBBox] [$pin getBBox]] / double($dbu)}]
  }
  puts $report [format "after the move and legalisation: median %.1f um, sum %.1f um" [median $after] \
    [tcl::mathop::+ {*}$after]]
} else {
  puts $report "tie cells left where the flow placed them"
}

# global route as the flow runs it (pre_global_route.tcl gives the srams core class for it)
[[ord::get_db] findMaster RM_IHPSG13_2P_256x32_c2_bm_bist] setType CORE
set_routing_layers -signal Metal2-Metal5
foreach {layer adjustment} $::env(PROBE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion [file rootname $::env(PROBE_REPORT)]_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 5 -allow_congestion -verbose
close $report
