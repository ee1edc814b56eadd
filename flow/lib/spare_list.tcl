# spare cells of a database for the hand-off: one line a cell, with the tie on each input of a free spare.
# a spare whose output drives a net is listed as used and its inputs are not judged
read_db $::env(SPARE_LIST_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [string match spare_* [$inst getName]]} {
        return [$inst getName]
      }
    }
  }
  return ""
}

# a tie's own spares are not loads
proc drives_loads {inst tie} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && !($tie && [string match spare_* [[$load getInst] getName]])} {
        return 1
      }
    }
  }
  return 0
}

set lines {}
set errors {}
set set_sizes [dict create]
set free 0
set used 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set tie [string match sg13g2_tie* $master]
  if {[drives_loads $inst $tie]} {
    set state used
    incr used
  } else {
    set state free
    incr free
  }

  set ties {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set driver [tie_driver [$iterm getNet]]
    if {$state eq "free" && $driver eq ""} {
      lappend errors "free spare $name has input $pin on no spare tie"
    }
    lappend ties "$pin:[expr {$driver eq "" ? "-" : $driver}]"
  }

  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED}} {
    lappend errors "spare $name is [string tolower [$inst getPlacementStatus]]"
  }
  if {$state eq "free" && ![string match sg13g2_sdf* $master] && ![$inst isDoNotTouch]} {
    lappend errors "free spare $name is not dont_touch"
  }

  if {[regexp {^(.*_[0-9]+)_[a-z]} $name -> set_name]} {
    dict incr set_sizes $set_name
  } else {
    lappend errors "spare $name is named outside the sets' scheme"
  }
  lassign [$inst getLocation] x y
  lappend lines [format "%s,%s,%.3f,%.3f,%s,%s,%s" $name $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [$inst getOrient] $state [join $ties " "]]
}

if {[llength $lines] == 0} {
  utl::error FLW 931 "[$block getName] holds no spare cell"
}
# every set whole: a flop left free is not dont_touch, so a later step could remove it
if {[llength $lines] > 0} {
  set whole [tcl::mathfunc::max {*}[dict values $set_sizes]]
  dict for {set_name size} $set_sizes {
    if {$size != $whole} {
      lappend errors "spare set $set_name has $size cells, not $whole"
    }
  }
}
if {[llength $errors] > 0} {
  utl::error FLW 932 "[llength $errors] faults in the spares of [$block getName]:\n[join [lrange [lsort $errors] 0 29] \n]"
}

file mkdir [file dirname $::env(SPARE_LIST_OUT)]
set file [open $::env(SPARE_LIST_OUT) w]
puts $file "name,cell,x_um,y_um,orientation,state,ties"
puts $file [join [lsort $lines] \n]
close $file
utl::info FLW 933 "[llength $lines] spares of [$block getName] in $::env(SPARE_LIST_OUT): $free free, $used used"
