source constraints/agnel_channel_func.sdc

# implementation only: scan_en and test_mode are left free, unlike in either sign-off mode, so that
# repair buffers and times their own nets and the reset paths that test mode opens from the pins.
# shift data paths are timed either way, because the kit's scan flops check SCD whatever SCE holds
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# both are static while in use, so each is given the whole period of every clock it reaches
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}[dict get $arrival clk_core] -max 0.0 $test_controls
set_input_delay {*}[dict get $arrival clk_core] -min 0.0 $test_controls
set_input_delay {*}[dict get $arrival clk_rx] -max 0.0 -add_delay $test_controls
set_input_delay {*}[dict get $arrival clk_rx] -min 0.0 -add_delay $test_controls
