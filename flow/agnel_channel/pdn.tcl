# supplies, the srams' arrays included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails to TopMetal1, which holds the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 23.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 straps centred on rails of their own net: the offset places the first strap's centre on the second
# rail, a VDD rail, and the VSS strap follows five rails up. A strap of the other net over a rail meets that
# rail's via stacks to TopMetal1. They stand in a grid of their own because pdngen leaves rails unconnected
# near them (PDN-0178) when both are in one grid.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 1.8 -spacing 17.1 -pitch 45.36 -offset 3.78 -starts_with POWER
add_pdn_stripe -grid straps -layer TopMetal1 -width 2.2 -spacing 23.0 -pitch 50.4 -offset 12.0
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# srams: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 3.87 -pitch 11.34 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
