source constraints/agnel_channel_func.sdc

# implementation only: scan_en and test_mode are left free, unlike in either sign-off mode, so that
# repair buffers and times their own nets and the reset paths that test mode opens from the pins.
# shift data paths are timed either way, because the kit's scan flops check SCD whatever SCE holds
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# test controls
# scan_en changes only between shift and capture and test_mode only on entering or leaving test, both
# at the 40 ns shift period. each is timed against clk_core alone and bounded to a quarter of that period
# into every domain, so that no pair of asynchronous clock edges sets its budget. the top keeps another
# quarter for its wire to the pin. hold is not checked, because neither changes near an active edge
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[dict get $arrival clk_core] -max 0.0 $test_controls
set_input_delay {*}[dict get $arrival clk_core] -min 0.0 $test_controls
set_max_delay 10.0 -ignore_clock_latency -from $test_controls
set_false_path -hold -from $test_controls

# output drivers
# implementation only: the repair sizes each output's driver for twice the 20 fF of the sign-off modes. the top
# buffers a partition output beside its pin, but legalisation may move that buffer: in T15 it stood 89 um from
# u_ch1/acc_rdata[0], whose pin then read 0.775 ns at the slow corner against the 0.75 ns limit, out of reach of
# the top's repair. the sign-off modes keep 20 fF
set_load 0.040 [all_outputs]
