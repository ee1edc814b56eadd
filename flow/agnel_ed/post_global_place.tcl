source $::env(FLOW_LIB)/post_global_place.tcl
source $::env(FLOW_LIB)/macros.tcl

# the log srams' tied inputs: 254 a macro, each with a tie cell of its own. the global placer leaves these cells
# about 283 um east and south of their pins, half the difference of the srams' sides, as if the center of a macro
# standing at R90 came from its unrotated size; their nets then summed 285 mm and left 117 overflow in the
# corridor at global route (runs/agnel_ed_global_route.rst, section Tie cells of the log SRAMs). each goes to the
# first row beside its pin, east of the pin edge's keepout (keepout.tcl), and detailed placement legalises it
set block [ord::get_db_block]
set keepout [expr {[microns_to_dbu 40.0] + [[[lindex [$block getRows] 0] getSite] getWidth]}]
set moved 0
foreach name {u_log_lo_ram u_log_hi_ram} {
  set sram [find_macro "*/$name"]
  set edge [[$sram getBBox] xMax]
  foreach pin [$sram getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set others [lsearch -all -inline -not -exact [$net getITerms] $pin]
    if {[llength $others] != 1 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set tie [[lindex $others 0] getInst]
    if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
      continue
    }
    if {[[$pin getBBox] xMax] != $edge} {
      utl::error FLW 761 "[$sram getName]/[[$pin getMTerm] getName] is tied but not on the east pin edge"
    }
    $tie setLocation [expr {$edge + $keepout}] [[$pin getBBox] yMin]
    incr moved
  }
}
if {$moved != 508} {
  utl::error FLW 762 "found $moved tie cells on the log srams' pins, not 508"
}
utl::info FLW 763 "508 tie cells of the log srams placed beside their pins"
