source $::env(FLOW_LIB)/checks.tcl

source $::env(PIN_PLACEMENT_TCL)

check_macros [lindex $::env(MACRO_PLACE_HALO) 0]
check_supplies
