# ECO stage settings of the partition, read by the ECO stage and the route check only (flow/lib/eco.tcl)

# the ECO stage writes the database that the route check reads (flow/lib/route_check.tcl), in up to three passes,
# as at the top: in P21 the first pass left setup at -0.017 ns on cfg_clear to u_chan_ctrl/host_inject, through a
# chain of 15 buffers that the post-CTS repair had strung on it. a leaf clock wire over a cell of a rerouted net
# stays with the router, and a held clock net at a fault is routed anew from its guides, as at the top: in P16 the
# ECO's 228 rerouted nets met held clock wires in 6 Metal2 shorts, and giving the two clock nets back with their
# wires went from 6 faults to 34 and then 68 in the rounds after it
export ECO_RESULT = 5_4_eco.odb
export ECO_MAX_PASSES = 3
export ECO_CLOCK_NEAR_CELLS = free
export ECO_CLOCK_AT_FAULT = guides
