source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set height [microns [$die yMax]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# corridor edge: between the Metal5 straps and clear of the macro in the north-east corner
set blocked [strap_spans Metal5 y 0.6]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [microns [$box xMax]] + $halo_x >= [microns [$core xMax]]} {
    lappend blocked [list [expr {[microns [$box yMin]] - $halo_y}] [expr {[microns [$box yMax]] + $halo_y}]]
  }
}
set slots [pin_slots 2.0 [expr {$height - 2.0}] 0.42 2 $blocked]

# scan pairs by clock domain
foreach item $::env(SCAN_CHAINS) {
  lassign [split $item :] domain spec
  set scan_pins($domain) {}
  foreach chain [expand_chain_list $spec] {
    lappend scan_pins($domain) "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}

# south to north in the order of the logic behind the pins
set receive [concat [port_list {clk_rx rst_rx_n rx_valid rx_data*}] $scan_pins(clk_rx)]
set events [port_list {ev_valid ev_locked ev_pos* ev_err*}]
set clock [port_list {clk_core rst_core_n}]
set upper [concat \
  [port_list {cfg_enable cfg_mode* cfg_restart cfg_clear cfg_invert cfg_upat_last* cfg_upat_anchor*}] \
  [port_list {scan_en test_mode}] $scan_pins(clk_core) \
  [port_list {acc_req acc_write acc_addr* acc_wdata* acc_ack acc_err acc_rdata*}]]

set receive_slots [lrange $slots 0 [expr {[llength $receive] - 1}]]
set clock_slots [centred_slots $slots [llength $clock] [expr {$height / 2}]]
set first_clock [lsearch -exact $slots [lindex $clock_slots 0]]
set last_clock [lsearch -exact $slots [lindex $clock_slots end]]
set event_slots [spread_slots [lrange $slots [llength $receive] [expr {$first_clock - 1}]] [llength $events]]
set upper_slots [spread_slots [lrange $slots [expr {$last_clock + 1}] end] [llength $upper]]

foreach names [list $receive $events $clock $upper] positions [list $receive_slots $event_slots $clock_slots $upper_slots] {
  foreach name $names position $positions {
    place_edge_pin $name Metal5 east $position 0.8 0.2
  }
}
check_all_pins_placed

source [file join [file dirname $::env(PIN_PLACEMENT_TCL)] gates.tcl]
