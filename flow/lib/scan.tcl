proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc find_or_make_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# swap every flop for its mux-D twin and hang the enables on scan_en
proc insert_scan_flops {} {
  set block [ord::get_db_block]
  scan_replace
  set enable_net [[$block findBTerm scan_en] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 701 "scan_en has no net"
  }
  set flops [scan_flops $block]
  foreach flop $flops {
    [$flop findITerm SCE] connect $enable_net
  }
  utl::info FLW 702 "[llength $flops] scan flops"
}

# clock gates between a clock pin and its port
proc gating_cells {iterm} {
  set gates {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      lappend gates [$inst getName]
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      break
    }
  }
  return $gates
}

# clock port that reaches a clock pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# instance paths of the synchronizer wrappers, read from the hierarchical netlist
proc synchronizer_paths {netlist top} {
  set file [open $netlist]
  set module ""
  array set children {}
  while {[gets $file line] >= 0} {
    if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> name]} {
      set module $name
      set children($module) {}
    } elseif {$module ne "" && [regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type instance]} {
      lappend children($module) $type $instance
    }
  }
  close $file

  set paths {}
  set pending [list $top ""]
  while {[llength $pending] > 0} {
    set pending [lassign $pending module prefix]
    foreach {type instance} $children($module) {
      if {![info exists children($type)]} {
        continue
      }
      set path "$prefix$instance"
      set kind [lindex [split $type "\$"] 0]
      if {$kind eq "agnel_sync" || $kind eq "agnel_reset_sync"} {
        lappend paths $path
      }
      lappend pending $type "$path/"
    }
  }
  return $paths
}

# a first stage is a synchronizer flop whose data does not come from a flop of the same synchronizer
proc first_stage_flops {block sync_paths} {
  set first {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
      continue
    }
    foreach path $sync_paths {
      if {[string first "$path/" $name] != 0} {
        continue
      }
      set from_same_sync 0
      set net [$data getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string first "$path/" [[$iterm getInst] getName]] == 0} {
            set from_same_sync [expr {[[$iterm getInst] findITerm D] ne "NULL"}]
          }
        }
      }
      if {!$from_same_sync} {
        lappend first $name
      }
    }
  }
  return $first
}

proc expand_chain_list {spec} {
  set chains {}
  foreach item [split $spec ,] {
    if {[regexp {^(\d+)-(\d+)$} $item -> low high]} {
      for {set index $low} {$index <= $high} {incr index} {
        lappend chains $index
      }
    } else {
      lappend chains $item
    }
  }
  return $chains
}

# chains by location: serpentine through bands of rows, cut into equal pieces per clock domain
# a buffer between a scan port and its chain, at the pin, as the functional ports have
proc buffer_scan_port {bterm} {
  set block [$bterm getBlock]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
  set port_net [$bterm getNet]
  set inner [odb::dbNet_create $block "${name}_chain"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
  }
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

proc stitch_scan_chains {chain_spec max_length netlist} {
  set block [ord::get_db_block]
  set top [$block getName]
  set first_stages [first_stage_flops $block [synchronizer_paths $netlist $top]]
  set band [expr {20 * 3.78 * [$block getDbUnitsPerMicron]}]

  array set domain_flops {}
  foreach flop [scan_flops $block] {
    set root [clock_root [$flop findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 711 "no clock port found for scan flop [$flop getName]"
    }
    lappend domain_flops($root) $flop
  }

  set declared {}
  foreach item $chain_spec {
    lassign [split $item :] domain spec
    lappend declared $domain
    if {![info exists domain_flops($domain)]} {
      utl::error FLW 712 "chains declared for $domain, which clocks no flop"
    }
    set chains [expand_chain_list $spec]
    set flops $domain_flops($domain)
    set count [llength $flops]
    if {$count > [llength $chains] * $max_length} {
      utl::error FLW 713 "$domain has $count flops, more than [llength $chains] chains of $max_length"
    }

    set keyed {}
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set row [expr {int($y / $band)}]
      set key [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $key $flop]
    }
    # serpentine through bands of rows: by band first, then along the band in alternating directions
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

    set start 0
    set remaining [llength $chains]
    foreach chain $chains {
      set length [expr {int(ceil(double($count - $start) / $remaining))}]
      set members [lrange $ordered $start [expr {$start + $length - 1}]]
      incr start $length
      incr remaining -1

      # a chain must not end on a synchronizer's first stage
      set last [expr {[llength $members] - 1}]
      for {set index $last} {$index >= 0} {incr index -1} {
        if {[lsearch -exact $first_stages [[lindex $members $index] getName]] < 0} {
          break
        }
      }
      if {$index < 0} {
        utl::error FLW 714 "scan chain $chain holds only synchronizer first stages"
      }
      if {$index != $last} {
        set swap [lindex $members $index]
        lset members $index [lindex $members $last]
        lset members $last $swap
      }

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        utl::error FLW 715 "no scan port pair $chain"
      }
      set from [$scan_in getNet]
      if {$from eq "NULL"} {
        set from [find_or_make_net $block "scan_in\[$chain\]"]
        $scan_in connect $from
      }
      foreach flop $members {
        [$flop findITerm SCD] connect $from
        set from [output_net $flop Q]
      }

      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $from
      if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $tie_net
        }
      }
      buffer_scan_port $scan_in
      buffer_scan_port $scan_out
      utl::info FLW 716 "scan chain $chain: $domain, [llength $members] flops"
    }
  }

  foreach domain [array names domain_flops] {
    if {[lsearch -exact $declared $domain] < 0} {
      utl::error FLW 717 "[llength $domain_flops($domain)] scan flops on $domain, which has no chain"
    }
  }
}
