source $::env(FLOW_LIB)/macros.tcl
source $::env(FLOW_LIB)/upright.tcl

# log srams upright while the global placer runs (upright.tcl), restored in post_global_place.tcl
set ::upright_srams [upright_masters {u_log_lo_ram u_log_hi_ram} $::env(OBJECTS_DIR)/upright_sram.lef]
utl::info FLW 775 "log srams upright for global placement"
