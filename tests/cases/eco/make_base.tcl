read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_verilog $::env(ECO_CASE_NETLIST)
link_design eco_case
write_db $::env(ECO_CASE_DB)
