proc find_macro {path} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "$path/*" [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    utl::error FLW 721 "expected one macro under $path, found [llength $matches]"
  }
  return [lindex $matches 0]
}

proc microns_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# place a macro by the lower left corner of its outline and fix it
proc place_macro_at {inst x y orientation} {
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [microns_to_dbu $x] [microns_to_dbu $y]
  set box [$inst getBBox]
  $inst setLocation [expr {2 * [microns_to_dbu $x] - [$box xMin]}] [expr {2 * [microns_to_dbu $y] - [$box yMin]}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 722 [format "%s %s at %.3f %.3f" [$inst getName] $orientation \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
