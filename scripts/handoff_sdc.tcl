# the committed constraints find their port reference pins through the sign-off command's own helper. the
# hand-off copy is read on the routed design at the slow and fast corners and written out with those pins
# resolved, so that it loads without that helper
read_db $::env(SDC_DB)

# liberty and parasitics by corner
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set suffixes {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
define_corners {*}[dict keys $suffixes]
dict for {corner suffix} $suffixes {
  lassign $suffix cells srams
  read_liberty -corner $corner $library/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $library/sg13g2_sram/lib/${sram}_$srams.lib
  }
  foreach macro [split [string trim $::env(SDC_MACROS)] ":"] {
    if {$macro ne ""} {
      read_liberty -corner $corner ${macro}_$corner.lib
    }
  }
  read_spef -corner $corner [string map [list CORNER $corner] $::env(SDC_SPEF)]
}

# constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_SOURCE)

write_sdc -no_timestamp $::env(SDC_OUT)
