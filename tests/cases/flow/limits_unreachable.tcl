# limits that no layout can meet: a run held to them must fail every target it checks
set limit(setup_slack) 1000.0
set limit(hold_slack) 1000.0

set limit(trunk_arrival) 0.0
set limit(partition_pin_spread) -1.0
set limit(core_insertion) 0.0
set limit(partition_skew) -1.0
set limit(block_skew) -1.0

set limit(rx_insertion) 0.0
set limit(rx_skew) -1.0

set limit(gated_share) 1.01
