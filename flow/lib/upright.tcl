# upright copies of the macros that stand at R90, for the global placer alone. it takes the center of such a
# macro from its unrotated size, so it sees every pin of a log sram about 283 um east and south of the pin
# (half the difference of the sides), and pulls the cells on those pins there. the copy is rotated into R0 at
# run time from the kit's abstract and liberty, in the build folder, and goes once the placer has run
proc upright_rect {box height} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double($height - [$box yMax]) / $dbu}] \
    [expr {double([$box xMin]) / $dbu}] [expr {double($height - [$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}

proc upright_pin_centers {inst} {
  set centers {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    lappend centers [[$iterm getMTerm] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return $centers
}

proc upright_lef {master file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [$master getHeight]
  set name [$master getName]_upright
  set stream [open $file w]
  puts $stream "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
  puts $stream "MACRO $name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
  puts $stream [format "  SIZE %.3f BY %.3f ;" [expr {double($height) / $dbu}] [expr {double([$master getWidth]) / $dbu}]]
  foreach mterm [$master getMTerms] {
    puts $stream "  PIN [$mterm getName]\n    DIRECTION [$mterm getIoType] ;\n    USE [$mterm getSigType] ;"
    foreach mpin [$mterm getMPins] {
      puts $stream "    PORT"
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL"} {
          puts $stream "      LAYER [[$box getTechLayer] getName] ;\n        [upright_rect $box $height]"
        }
      }
      puts $stream "    END"
    }
    puts $stream "  END [$mterm getName]"
  }
  puts $stream "  OBS"
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] ne "NULL"} {
      puts $stream "    LAYER [[$box getTechLayer] getName] ;\n      [upright_rect $box $height]"
    }
  }
  puts $stream "  END\nEND $name\n\nEND LIBRARY"
  close $stream
}

proc upright_liberty {name stem} {
  set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
  foreach corner [expr {$corners eq "" ? "default" : $corners}] {
    set files [expr {$corner eq "default" ? $::env(LIB_FILES) : $::env([string toupper $corner]_LIB_FILES)}]
    set source [lsearch -inline -glob $files "*/${name}_*.lib"]
    if {$source eq ""} {
      utl::error FLW 774 "no $corner liberty of $name"
    }
    set stream [open $source]
    set text [read $stream]
    close $stream
    set text [regsub {library\s*\(\s*([^)\s]+)\s*\)} $text "library(\\1_upright)"]
    set text [regsub "cell\\s*\\(\\s*$name\\s*\\)" $text "cell(${name}_upright)"]
    set copy ${stem}_$corner.lib
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    if {$corner eq "default"} {
      read_liberty $copy
    } else {
      read_liberty -corner $corner $copy
    }
  }
}

proc upright_swap {inst master orient} {
  set centers [upright_pin_centers $inst]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  if {![$inst swapMaster $master]} {
    utl::error FLW 772 "[$inst getName] does not take [$master getName]"
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
  if {[upright_pin_centers $inst] ne $centers} {
    utl::error FLW 773 "[$master getName] moves the pins of [$inst getName]"
  }
}

proc upright_masters {names file} {
  set db [ord::get_db]
  set insts {}
  foreach name $names {
    set inst [find_macro "*/$name"]
    if {[$inst getOrient] ne "R90"} {
      utl::error FLW 771 "[$inst getName] is [$inst getOrient], not R90"
    }
    lappend insts $inst
  }
  set master [[lindex $insts 0] getMaster]
  upright_lef $master $file
  read_lef $file
  upright_liberty [$master getName] [file rootname $file]
  set copy [$db findMaster [$master getName]_upright]
  foreach inst $insts {
    upright_swap $inst $copy R0
  }
  return [list $insts $master $copy]
}

proc upright_restore {swapped} {
  lassign $swapped insts master copy
  foreach inst $insts {
    upright_swap $inst $master R90
  }
  odb::dbLib_destroy [$copy getLib]
}

# median distance from each pin of a macro to the nearest other cell on its net, for signal and tied pins
proc upright_pin_distances {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set signal {}
  set tied {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set pin_box [$pin getBBox]
    set nearest ""
    set tie 0
    foreach other [$net getITerms] {
      if {$other eq $pin} {
        continue
      }
      if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tie 1
      }
      set box [$other getBBox]
      set distance [expr {(abs([$box xMin] - [$pin_box xMax]) + abs([$box yMin] - [$pin_box yMin])) / double($dbu)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    if {$tie} {
      lappend tied $nearest
    } else {
      lappend signal $nearest
    }
  }
  set medians {}
  foreach values [list $signal $tied] {
    set values [lsort -real $values]
    lappend medians [llength $values] [lindex $values [expr {[llength $values] / 2}]]
  }
  return $medians
}
