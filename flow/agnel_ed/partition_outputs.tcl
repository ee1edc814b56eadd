# nets driven by a partition's output pins at the top get a buffer beside the pin where the pin's slew at the slow
# corner, on placement parasitics, exceeds PARTITION_OUTPUT_SLEW. the resizer leaves the slew at a hardened block's
# output pin as it is: in T11 u_ch3/acc_rdata[8] read 0.645 ns on placement parasitics after the tree's repair and
# 0.84 ns once routed, with 270 fF of wire, against the 0.75 ns limit of the constraints, and neither the repair
# after the tree nor the ECO stage changed it. the buffer takes the wire, and the repair after it sizes the buffer
set partition_output_slew $::env(PARTITION_OUTPUT_SLEW)
set partition_output_cell sg13g2_buf_8
set block [ord::get_db_block]
set buffered {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $partition_output_slew} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 891 "no location for the partition pin [get_full_name $pin]"
    }
    set name partition_out_[llength $buffered]
    insert_buffer -buffer_cell $partition_output_cell -net [get_nets [$net getName]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name
    lappend buffered [list [get_full_name $pin] [format %.3f $slew]]
  }
}
estimate_parasitics -placement
utl::info FLW 890 "[llength $buffered] partition output nets over [format %.3f $partition_output_slew] ns buffered\
 beside their pins: [lrange $buffered 0 9]"
