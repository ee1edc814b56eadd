# clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_rx -period 10.0 [get_ports clk_rx]
set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode holds shift and the reset bypass off
set_case_analysis 0 [get_ports scan_en]
# the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]

# port environment
# the top drives every input from a flop or buffer, so buf_4 stands for it on clocks and data alike
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
# about 190 um of Metal5 over the log SRAMs (16 fF) and the top's input flop
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# transitions
# a tenth of the clk_core period on every data pin. without a limit the cells' own 2.5 ns applied, and data
# nets reached 1.96 ns at the slow corner, where the receiving cells' short-circuit power and delay climb
# steeply. clock nets are held tighter by the flow's tree target, since this timer does not apply
# set_max_transition -clock_path
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set arrival [dict create clk_core [at_mean_arrival clk_core] clk_rx [at_mean_arrival clk_rx]]

# receive
# timed against clk_rx at the pin. the top adds at most 1.0 ns to the 4.5 ns from outside, on the data
# for setup and on the clock for hold
set rx_inputs [get_ports {rx_data[*] rx_valid}]
set_input_delay -clock clk_rx -max 5.5 $rx_inputs
set_input_delay -clock clk_rx -min 3.5 $rx_inputs

# configuration and access requests
set core_inputs [get_ports {cfg_* acc_req acc_write acc_addr[*] acc_wdata[*]}]
set_input_delay {*}[dict get $arrival clk_core] -max 3.75 $core_inputs
set_input_delay {*}[dict get $arrival clk_core] -min 0.0 $core_inputs

# access responses and event stream
set core_outputs [get_ports {acc_ack acc_err acc_rdata[*] ev_*}]
set_output_delay {*}[dict get $arrival clk_core] -max 3.75 $core_outputs
set_output_delay {*}[dict get $arrival clk_core] -min 0.0 $core_outputs

# clk_rx to clk_core
# write pointer and drop count in Gray code and the receive reset state, each into a synchronizer, and
# the buffer words, which are held until the write pointer has passed its synchronizer. the bound of one
# clk_core period keeps the skew of a Gray bus under one sampling cycle
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_rx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks clk_core]

# clk_core to clk_rx
# read pointer in Gray code and the core reset state, each into a synchronizer. the read pointer can
# change every 7.5 ns, so its bits must settle within one source period
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_rx]

# asynchronous inputs
# both resets assert asynchronously and are released through synchronizers, so only the wire to the
# first stages is bounded, to one clk_core period, and removal is not checked
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {rst_core_n rst_rx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_rx_n}]

# scan
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_rx clk_rx}

# half the period each way, as for the other boundary ports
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
