# deliberately broken copy of a placed partition: chain 3 is cut 100 flops before scan_out[3], a flop
# of chain 5 has its scan enable tied low, which only simulation can see, and the first stage of the
# receive reset synchronizer is moved to the end of chain 9
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  utl::error FLW 901 "[$net getName] has no driver"
}

# scan data input that a net reaches through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set load [scan_load [[[$iterm getInst] findITerm X] getNet]]
      if {$load ne "NULL"} {
        return $load
      }
    }
  }
  return NULL
}

# scan data input of the flop a given number of flops before a scan output
proc chain_input {block chain flops} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while {$flops > 0} {
    set inst [[driver_of $net] getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr flops -1
      set input [$inst findITerm SCD]
    } else {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return $input
}

# chain 3
set input [chain_input $block 3 100]
puts "cut chain 3 at [[$input getInst] getName]/SCD"
$input disconnect

# chain 5
set low NULL
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tielo"} {
    set low [[$inst findITerm L_LO] getNet]
    break
  }
}
set enable [[[chain_input $block 5 50] getInst] findITerm SCE]
$enable disconnect
$enable connect $low
puts "tied [[$enable getInst] getName]/SCE low"

# chain 9
set first [$block findInst {u_eb_rx/u_rx_reset_sync/stage1$_DFF_PN0_}]
if {$first eq "NULL"} {
  utl::error FLW 902 "no receive reset synchronizer first stage"
}
set before [[$first findITerm SCD] getNet]
set after [scan_load [[$first findITerm Q] getNet]]
if {$after eq "NULL"} {
  utl::error FLW 903 "[$first getName] is the end of its chain"
}
$after disconnect
$after connect $before

set scan_out [$block findBTerm {scan_out[9]}]
set end [$scan_out getNet]
[$first findITerm SCD] disconnect
[$first findITerm SCD] connect $end
$scan_out disconnect
$scan_out connect [[$first findITerm Q] getNet]
puts "moved [$first getName] to the end of chain 9"

write_db $::env(BROKEN_DB)
