# flat timing, every mode and corner, ns
set limit(setup_slack) 0.0
set limit(hold_slack) 0.0

# clk_core tree at the slow corner, ns
set limit(trunk_arrival) 1.8
set limit(partition_pin_spread) 0.15
set limit(core_insertion) 5.1
set limit(partition_skew) 0.6
set limit(block_skew) 0.8

# clk_rx tree of each lane, ns
set limit(rx_insertion) 3.0
set limit(rx_skew) 0.5

# clk_core flops behind a regional gate, srams not counted
set limit(gated_share) 0.70
