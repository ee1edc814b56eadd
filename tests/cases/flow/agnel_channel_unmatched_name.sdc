source constraints/agnel_channel_flow.sdc

# deliberately broken: names a port that the partition does not have
set_input_delay {*}[dict get $arrival clk_core] -max 3.75 [get_ports cfg_no_such_port]
