# a placed partition whose u_chan_ctrl box is mostly blocked after placement, so that its cells fill the rows
# left there more than twice over. the spares must refuse the region
source $::env(FLOW_LIB)/spares.tcl
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    odb::dbNet_destroy $net
  }
}

lassign [spare_unit_box $block {u_chan_ctrl/*}] count x0 y0 x1 y1
set blocked [expr {$x0 + ($x1 - $x0) * 3 / 4}]
odb::dbBlockage_create $block $x0 $y0 $blocked $y1
insert_spares
