source $::env(FLOW_LIB)/macros.tcl
source [file join $::env(FLOW_LIB) .. outline.tcl]

# partitions, each with its pins toward the corridor
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "agnel_channel"} {
    lappend partitions [$inst getName]
  }
}
if {[lsort $partitions] ne {u_ch0 u_ch1 u_ch2 u_ch3}} {
  utl::error FLW 723 "expected partitions u_ch0 to u_ch3, found $partitions"
}
foreach name $partitions {
  place_macro_at [[ord::get_db_block] findInst $name] {*}$outline($name)
}

# log srams in one column west in the corridor, pins facing east
foreach name {u_log_lo_ram u_log_hi_ram} {
  place_macro_at [find_macro "*/$name"] {*}$outline($name)
}
