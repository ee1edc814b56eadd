# a partition with spares, broken three ways: a spare flop on clk_core, a spare input left open and a spare
# gate without dont_touch
set block [ord::get_db_block]
foreach name {spare_control_0_flop spare_lock_0_nand2 spare_hist_pos_0_mux2} {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 941 "$name not found: the database holds no spares to break"
  }
}

set clock [[$block findBTerm clk_core] getNet]
[[$block findInst spare_control_0_flop] findITerm CLK] disconnect
[[$block findInst spare_control_0_flop] findITerm CLK] connect $clock
set gate [$block findInst spare_lock_0_nand2]
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
$gate setDoNotTouch 1
[$block findInst spare_hist_pos_0_mux2] setDoNotTouch 0
write_db $::env(BROKEN_DB)
