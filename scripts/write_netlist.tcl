# the flow's 6_final.v leaves out the antenna diodes, which its SPEF still names. these netlists keep every cell
# but fill and taps, so that they match the extraction
read_db $::env(NETLIST_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# with supply connections
if {[info exists ::env(NETLIST_SUPPLY_OUT)] && $::env(NETLIST_SUPPLY_OUT) ne ""} {
  write_verilog -include_pwr_gnd -remove_cells $physical $::env(NETLIST_SUPPLY_OUT)
}
