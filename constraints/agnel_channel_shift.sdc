# clocks
# every clock runs at the 25 MHz shift rate
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_rx -period 40.0 [get_ports clk_rx]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# shift mode selects the scan path and holds every clock gate open
set_case_analysis 1 [get_ports scan_en]
# test mode drives every reset straight from its pin
set_case_analysis 1 [get_ports test_mode]

# port environment
# the top drives every input from a flop or buffer, so buf_4 stands for it on clocks and data alike
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# about 190 um of Metal5 over the log SRAMs (16 fF) and the top's input flop
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# transitions
# the functional limit on every data pin, since one netlist serves both modes. clock nets are held by the
# flow's tree target (agnel_channel_func.sdc)
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set arrival [dict create clk_core [at_mean_arrival clk_core] clk_rx [at_mean_arrival clk_rx]]

# receive
# the functional figures are kept, since the outside delays do not change with the clock rate
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock clk_rx -max 5.5 $rx_inputs
set_input_delay -clock clk_rx -min 3.5 $rx_inputs

# configuration and access requests
set core_inputs [get_ports {cfg_* acc_req acc_write acc_addr[*] acc_wdata[*]}]
set_input_delay {*}[dict get $arrival clk_core] -max 20.0 $core_inputs
set_input_delay {*}[dict get $arrival clk_core] -min 0.0 $core_inputs

# access responses and event stream
set core_outputs [get_ports {acc_ack acc_err acc_rdata[*] ev_*}]
set_output_delay {*}[dict get $arrival clk_core] -max 20.0 $core_outputs
set_output_delay {*}[dict get $arrival clk_core] -min 0.0 $core_outputs

# clk_rx to clk_core
# the clocks stay asynchronous in shift, and the crossings are still timed at the scan flops' data
# pins. they keep the functional bound, so one layout meets both modes
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# clk_core to clk_rx
# as above, the functional bound is kept
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# asynchronous inputs
# with the synchronizers bypassed each pin drives its whole reset tree, and the tester holds it steady
# around every shift. the tree is bounded to 7.5 ns as in functional mode, and removal is not checked
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# scan
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_rx clk_rx}

# half the shift period each way, as for the other boundary ports
set chain 0
foreach clock $scan_clocks {
  set budget [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[dict get $arrival $clock] -max $budget $scan_input
  set_input_delay {*}[dict get $arrival $clock] -min 0.0 $scan_input
  set_output_delay {*}[dict get $arrival $clock] -max $budget $scan_output
  set_output_delay {*}[dict get $arrival $clock] -min 0.0 $scan_output
  incr chain
}
