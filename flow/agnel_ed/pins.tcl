source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/scan.tcl
source [file join $::env(FLOW_LIB) .. outline.tcl]

set block [ord::get_db_block]
set die_width [microns [[$block getDieArea] xMax]]
lassign $outline(corridor) corridor_west - corridor_east -
set lane_width 40.0

proc chain_pins {chains} {
  set names {}
  foreach chain $chains {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}

# north edge, within the corridor: west partitions' scan, APB, the core clock in the middle,
# the transmit bus over the strip, then the east partitions' and the top's own scan
set west_scan [concat [port_list {scan_en test_mode}] [chain_pins [expand_chain_list 0-19]]]
set apb [port_list {pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr}]
set clock [port_list {clk_core rst_core_n}]
set transmit [port_list {tx_in*}]
set east_scan [chain_pins [expand_chain_list 20-55]]

set slots [pin_slots [expr {$corridor_west + 2.0}] [expr {$corridor_east - 2.0}] 0.48 2 {}]
set clock_slots [centred_slots $slots [llength $clock] [expr {$die_width / 2}]]
set first_clock [lsearch -exact $slots [lindex $clock_slots 0]]
set last_clock [lsearch -exact $slots [lindex $clock_slots end]]
set west_slots [lrange $slots 0 [expr {$first_clock - 1}]]
set east_slots [lrange $slots [expr {$last_clock + 1}] end]
set west_names [concat $west_scan $apb]
set east_names [concat $transmit $east_scan]
foreach names [list $west_names $clock $east_names] \
    positions [list [spread_slots $west_slots [llength $west_names]] $clock_slots [spread_slots $east_slots [llength $east_names]]] {
  foreach name $names position $positions {
    place_edge_pin $name Metal4 north $position 0.8 0.2
  }
}

# south edge: each lane beside the corridor edge nearest its partition, the transmit bus between
proc lane_pins {lane} {
  return [port_list [list clk_rx$lane rst_rx${lane}_n rx${lane}_valid rx${lane}_data*]]
}
set lanes [list \
  0 [expr {$corridor_west - 2.0 - $lane_width}] [expr {$corridor_west - 2.0}] \
  1 [expr {$corridor_west + 2.0}] [expr {$corridor_west + 2.0 + $lane_width}] \
  2 [expr {$corridor_east - 2.0 - $lane_width}] [expr {$corridor_east - 2.0}] \
  3 [expr {$corridor_east + 2.0}] [expr {$corridor_east + 2.0 + $lane_width}]]
foreach {lane low high} $lanes {
  set names [lane_pins $lane]
  foreach name $names position [spread_slots [pin_slots $low $high 0.48 2 {}] [llength $names]] {
    place_edge_pin $name Metal4 south $position 0.8 0.2
  }
}
set transmit_out [port_list {tx_out*}]
set low [expr {$corridor_west + 4.0 + $lane_width}]
set high [expr {$corridor_east - 4.0 - $lane_width}]
foreach name $transmit_out position [spread_slots [pin_slots $low $high 0.48 2 {}] [llength $transmit_out]] {
  place_edge_pin $name Metal4 south $position 0.8 0.2
}

check_all_pins_placed

# the transmit stage's fixed band, now that the rows are cut
source [file join [file dirname $::env(PIN_PLACEMENT_TCL)] tx_band.tcl]
