# deliberately broken copy of a placed partition: a flipped sram, a pin moved to the north edge on Metal4,
# and a scan chain cut short
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_pat_ram/* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    $inst setPlacementStatus FIRM
  }
}
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set y [expr {[$die yMax] / 1000.0 - 0.4}]
place_pin -pin_name ev_valid -layer Metal4 -location [list $x $y] -pin_size {0.2 0.8} -force_to_die_boundary
set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
write_db $::env(BROKEN_DB)
