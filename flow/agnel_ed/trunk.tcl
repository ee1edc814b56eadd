source $::env(FLOW_LIB)/pins.tcl
source $::env(FLOW_LIB)/macros.tcl
source [file join $::env(FLOW_LIB) .. outline.tcl]

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_port [$block findBTerm clk_core]
set port_net [$clock_port getNet]

# sinks of the core clock as placed: partition pins, regional gates and the ungated loads
set partition_pins {}
set gate_pins {}
set ungated_pins {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "agnel_channel"} {
    lappend partition_pins $iterm
  } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend ungated_pins $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $gate_pins] != 2} {
  utl::error FLW 801 "clk_core reaches [llength $partition_pins] partition pins and [llength $gate_pins] gates, not 4 and 2"
}
utl::info FLW 802 "clk_core: 4 partition pins, 2 gates, [llength $ungated_pins] ungated loads"

# trunk column on the die's center line, branch columns east of the log srams and mirrored about it
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
proc on_site {x} {
  upvar core core site_width site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}
proc on_row {y} {
  upvar core core row_height row_height
  return [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
}
set half_width [expr {[$trunk_master getWidth] / 2}]
set trunk_x [on_site [expr {[microns_to_dbu [lindex $outline(top_die) 2]] / 2 - $half_width}]]
set sram_east 0
foreach name {u_log_lo_ram u_log_hi_ram} {
  set sram_east [expr {max($sram_east, [[[find_macro "*/$name"] getBBox] xMax])}]
}
set west_x [on_site [expr {$sram_east + [microns_to_dbu 44.0]}]]
set east_x [on_site [expr {2 * ($trunk_x + $half_width) - $west_x - 2 * $half_width}]]
set center_y [on_row [expr {[microns_to_dbu [lindex $outline(top_die) 3]] / 2}]]
set north_y [on_row [expr {[$core yMax] - [microns_to_dbu 12.0]}]]

# partition pins by quadrant
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  set side [expr {[$box xMin] < $trunk_x ? "west" : "east"}]
  set level [expr {[$box yMin] < $center_y ? "south" : "north"}]
  set pin($side,$level) $iterm
  set pin_y($level) [on_row [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a cell takes its row's orientation, or its supply pins land on the other net's rails
proc row_orient {block y} {
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return [$row getOrient]
    }
  }
  utl::error FLW 806 "no row starts at y [expr {$y / 1000.0}] um"
}

proc trunk_buffer {name x y {master ""}} {
  upvar block block trunk_master trunk_master
  if {$master eq ""} {
    set master $trunk_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [row_orient $block $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  return $inst
}

proc drive {inst iterms} {
  set net [[$inst findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# down the corridor from the north pin to the center line
set north [trunk_buffer clk_trunk_north $trunk_x $north_y]
[$north findITerm A] connect $port_net
set middle [trunk_buffer clk_trunk_middle $trunk_x [on_row [expr {($north_y + $center_y) / 2}]]]
drive $north [list [$middle findITerm A]]
set center [trunk_buffer clk_trunk_center $trunk_x $center_y]
drive $middle [list [$center findITerm A]]

# the center row splits three ways, each on a driver of its own: clk_trunk_center feeds the tap and the two gates
# beside it, and one buffer in the row above and one below feed the wires north and south. one buf_16 took all three
# loads in T15 (230 fF through the single-cut Via1 at its output pin, 587 uA rms against 400 uA, make em); a buf_8
# on each half of the long wires (about 110 fF) gives the stage about the delay that the buf_16 gave the whole, and
# adds 16 fF to the middle stage's 83 fF, where a third buf_16 would add 32
set center_master [[ord::get_db] findMaster sg13g2_buf_8]
set split_y(north) [expr {$center_y + $row_height}]
set split_y(south) [expr {$center_y - $row_height}]

# north and south to the height of the partition pins, then west and east
foreach level {north south} {
  set splitter [trunk_buffer clk_trunk_center_$level $trunk_x $split_y($level) $center_master]
  drive $middle [list [$splitter findITerm A]]
  set branch [trunk_buffer clk_trunk_branch_$level $trunk_x $pin_y($level)]
  drive $splitter [list [$branch findITerm A]]
  foreach side {west east} x [list $west_x $east_x] {
    set leaf [trunk_buffer clk_trunk_${side}_$level $x $pin_y($level)]
    drive $branch [list [$leaf findITerm A]]
    drive $leaf [list $pin($side,$level)]
  }
}

# the top's regional gates and its ungated tree hang off the center, beside the trunk
set tap [trunk_buffer clk_trunk_tap_ungated [expr {$trunk_x - 4 * $half_width - $site_width}] $center_y]
drive $center [list [$tap findITerm A]]
drive $tap $ungated_pins
set offset [expr {2 * $half_width + $site_width}]
foreach iterm $gate_pins {
  set gate [$iterm getInst]
  $gate setOrient [row_orient $block $center_y]
  $gate setLocation [expr {$trunk_x + $offset}] $center_y
  $gate setPlacementStatus FIRM
  set offset [expr {$offset + [[$gate getMaster] getWidth] + $site_width}]
  drive $center [list $iterm]
}
source $::env(FLOW_LIB)/gate_drivers.tcl
if {[llength $::gate_driver_nets] != [llength $gate_pins]} {
  utl::error FLW 807 "[llength $::gate_driver_nets] gate drivers for [llength $gate_pins] gates"
}
if {[llength [$port_net getITerms]] != 1} {
  utl::error FLW 803 "the clk_core port still drives [llength [$port_net getITerms]] pins"
}

# double width and spacing on every trunk net
create_ndr -name clock_trunk -spacing {Metal2:Metal5 *2} -width {Metal2:Metal5 *2}
set trunk_nets [list $port_net]
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] && [$inst getName] ne "clk_trunk_tap_ungated"} {
    lappend trunk_nets [[$inst findITerm X] getNet]
  }
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
utl::info FLW 804 "trunk: [llength $trunk_nets] nets with double width and spacing"

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# the tree builder works only below the trunk: the gated nets, the ungated tap, the receive clocks and pclk
set roots [list [[$tap findITerm X] getNet]]
lappend roots {*}$::gate_driver_nets
foreach port {clk_rx0 clk_rx1 clk_rx2 clk_rx3 pclk} {
  lappend roots [[$block findBTerm $port] getNet]
}

# pclk's 95 flops lie within 220 x 90 um, where the H-tree's upper branches are shorter than the buffer
# distance and went unbuffered, so that its root drove 16 buffers (runs T5, T6); buffers at every branch point
# longer than 10 um keep each driver within the fanout limit and left the clk_core trees' depth as it was.
# the tree builder allows for an insertion delay inside a macro, and clocked the log srams about 1.2 ns before
# the flops around them (run T6). with no allowance their pins arrive with the flops: 6.73 to 6.75 ns against a
# mean of 6.74 ns after balancing, on T6's placement
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -branching_point_buffers_distance 10 -no_insertion_delay -repair_clock_nets {*}$::env(CTS_BUFFER_ARGS) \
  -clk_nets [lmap net $roots {$net getName}]]
utl::info FLW 805 "tree roots: [lmap net $roots {$net getName}]"
