source constraints/agnel_channel_flow.sdc

# deliberately broken: the event outputs lose their output delays
unset_output_delay -clock clk_core [get_ports ev_*]
