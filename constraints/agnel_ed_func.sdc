# clocks
create_clock -name clk_core -period 7.5 [get_ports clk_core]
create_clock -name clk_rx0 -period 10.0 [get_ports clk_rx0]
create_clock -name clk_rx1 -period 10.0 [get_ports clk_rx1]
create_clock -name clk_rx2 -period 10.0 [get_ports clk_rx2]
create_clock -name clk_rx3 -period 10.0 [get_ports clk_rx3]
create_clock -name pclk -period 20.0 [get_ports pclk]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# transitions
# a tenth of the clk_core period on every data pin. without a limit the cells' own 2.5 ns applied, and data
# nets reached 1.96 ns at the slow corner, where the receiving cells' short-circuit power and delay climb
# steeply. clock nets are held tighter by the flow's tree target, since this timer does not apply
# set_max_transition -clock_path
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set arrival [dict create]
foreach clock {clk_core clk_rx0 clk_rx1 clk_rx2 clk_rx3 pclk} {
  dict set arrival $clock [at_mean_arrival $clock]
}

# receive
# each lane is timed against its forwarded clock at the pin. the outside delay of every specified
# interface is a single figure, so it serves as -min too
foreach lane {0 1 2 3} {
  set rx_inputs [get_ports "rx${lane}_data\[*\] rx${lane}_valid"]
  set_input_delay -clock clk_rx$lane -max 4.5 $rx_inputs
  set_input_delay -clock clk_rx$lane -min 4.5 $rx_inputs
}

# apb
set apb_inputs [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay {*}[dict get $arrival pclk] -max 8.0 $apb_inputs
set_input_delay {*}[dict get $arrival pclk] -min 8.0 $apb_inputs
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}[dict get $arrival pclk] -max 8.0 $apb_outputs
set_output_delay {*}[dict get $arrival pclk] -min 8.0 $apb_outputs

# transmit pass-through
set_input_delay {*}[dict get $arrival clk_core] -max 3.4 [get_ports {tx_in[*]}]
set_input_delay {*}[dict get $arrival clk_core] -min 3.4 [get_ports {tx_in[*]}]
set_output_delay {*}[dict get $arrival clk_core] -max 3.4 [get_ports {tx_out[*]}]
set_output_delay {*}[dict get $arrival clk_core] -min 3.4 [get_ports {tx_out[*]}]

# pclk to clk_core
# request toggle and presetn state, each into a synchronizer one stage longer than the reset's, and the
# request held with it. one clk_core period keeps the held bits settled well before the toggle is seen
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# clk_core to pclk
# response toggle and core reset state into synchronizers, and the response data held with the toggle.
# bounded by the source period, the shorter of the two
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# asynchronous inputs
# every reset asserts asynchronously and is released through synchronizers here or in the partitions,
# so only the wire to the first stages is bounded, to one clk_core period, and removal is not checked
set resets [get_ports {rst_core_n rst_rx0_n rst_rx1_n rst_rx2_n rst_rx3_n presetn}]
set_max_delay 7.5 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# scan
set scan_clocks {
  clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_rx0 clk_rx0
  clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_rx1 clk_rx1
  clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_rx2 clk_rx2
  clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_rx3 clk_rx3
  clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core
  clk_core clk_core clk_core clk_core clk_core pclk
}

# a quarter of the period each way outside, which leaves a quarter for the wire between the pin and a
# partition's scan port
set chain 0
foreach clock $scan_clocks {
  set budget [expr {[get_property [get_clocks $clock] period] / 4.0}]
  set scan_input [get_ports "scan_in\[$chain\]"]
  set scan_output [get_ports "scan_out\[$chain\]"]
  set_input_delay {*}[dict get $arrival $clock] -max $budget $scan_input
  set_input_delay {*}[dict get $arrival $clock] -min 0.0 $scan_input
  set_output_delay {*}[dict get $arrival $clock] -max $budget $scan_output
  set_output_delay {*}[dict get $arrival $clock] -min 0.0 $scan_output
  incr chain
}
