$::global_route_srams setType BLOCK

# the pin access stored for the srams was made while they were core-class cells, and the detailed router
# stops on it (DRT-0300 at the end of the closing run's first detailed route), so it is cleared and made anew
foreach mterm [$::global_route_srams getMTerms] {
  foreach mpin [$mterm getMPins] {
    for {set index 0} {$index < [llength [$mpin getPinAccess]]} {incr index} {
      $mpin clearPinAccess $index
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $::global_route_srams} {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
}
