# development only: a netlist and placement-estimated parasitics for a level that has no extraction yet,
# so that the flat scripts can run before routing. figures from these views are no sign-off figures
if {[catch {

foreach name {VIEW_DB VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
if {![file exists $::env(VIEW_DB)]} {
  error "no database $::env(VIEW_DB)"
}
read_db $::env(VIEW_DB)

# slow corner liberty: the cells' from the flow platform, as the flow and sign-off read them (flat_design.tcl)
set library $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $library/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# netlist without fill and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
file mkdir [file dirname $::env(VIEW_OUT)]
write_verilog -remove_cells $physical $::env(VIEW_OUT).v

source [file join [file dirname [info script]] .. flow lib set_rc.tcl]
estimate_parasitics -placement -spef_file $::env(VIEW_OUT).spef

} message]} {
  puts "estimated_views: cannot run: $message"
  exit 1
}
puts "estimated_views: $::env(VIEW_OUT).v and .spef from $::env(VIEW_DB)"
