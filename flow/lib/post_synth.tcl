source $::env(FLOW_LIB)/checks.tcl

check_constraint_names $::env(RESULTS_DIR)/1_2_yosys.sdc
