source $::env(FLOW_LIB)/scan.tcl

# scan_replace crashes once the grid is built
insert_scan_flops
