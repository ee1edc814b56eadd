# supplies, the srams' arrays included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails to TopMetal1, TopMetal2 across the die with the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 23.0 -pitch 50.4 -offset 12.0
# TopMetal2 at the pitch that keeps the partitions' fill lanes in step (outline.tcl)
source [file join $::env(FLOW_LIB) .. outline.tcl]
lassign $outline(top_straps) strap_offset strap_pitch
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing [expr {$strap_pitch / 2 - 4.0}] -pitch $strap_pitch \
  -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions, joined from TopMetal2 to their TopMetal1 supply pins
define_pdn_grid -name partition -macro -cells agnel_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# log srams: standing at R90, their Metal4 supply pins run east-west under TopMetal1 straps. every via stack
# down to Metal4 also takes the Metal5 tracks that the west partitions' nets need to cross the column, so the
# straps come in three pairs per macro rather than twelve
define_pdn_grid -name sram -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.2 -spacing 3.5 -pitch 45.6 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}
