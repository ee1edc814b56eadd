source $::env(FLOW_LIB)/scan.tcl
source $::env(FLOW_LIB)/checks.tcl

stitch_scan_chains $::env(SCAN_CHAINS) $::env(SCAN_MAX_LENGTH) $::env(RESULTS_DIR)/1_2_yosys.v

# spares after the chains, so that no chain takes a spare flop
source $::env(FLOW_LIB)/spares.tcl
insert_spares

estimate_parasitics -placement
check_unconstrained_endpoints
