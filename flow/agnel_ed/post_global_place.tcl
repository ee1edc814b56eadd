source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/upright.tcl

# log srams back at R90 before anything reads their pins
if {![info exists ::upright_srams]} {
  utl::error FLW 776 "the log srams were not made upright ahead of global placement (pre_global_place.tcl)"
}
upright_restore $::upright_srams
unset ::upright_srams

foreach name {u_log_lo_ram u_log_hi_ram} {
  lassign [upright_pin_distances [find_macro "*/$name"]] signal signal_median tied tied_median
  utl::info FLW 777 [format "%s: nearest cell median %.1f um on %d signal pins, %.1f um on %d tied pins" \
    $name $signal_median $signal $tied_median $tied]
}

source $::env(FLOW_LIB)/post_global_place.tcl
