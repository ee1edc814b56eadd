# ECO stage settings of the top, read by the ECO stage and the route check only (flow/lib/eco.tcl)

# the ECO stage writes the database that the route check reads, in up to three passes. a leaf clock wire over a
# cell of a rerouted net stays with the router, and a held clock net at a fault is routed anew from its guides:
# the closing run's first top pass ended with 16 Metal2 faults beside such wires, and giving them back with
# their wires did not converge
export ECO_RESULT = 5_4_eco.odb
export ECO_MAX_PASSES = 3
export ECO_CLOCK_NEAR_CELLS = free
export ECO_CLOCK_AT_FAULT = guides

# the top's ECO stage is flow/lib/eco_stage.tcl (flow.mk). hold is repaired to 0.04 ns at each corner, and a pass's
# result counts as clean only with that much left: in T19 the stage's wire buffers on the log srams' address nets
# took slow-corner hold from 0.023 to 0.009 ns on u_apb_slave/host_addr[5] to B_ADDR[4] of u_log_hi_ram (the macro's
# hold time there is 0.872 ns), and the fill, which the stage's extraction does not see, took 0.012 ns more
# (make fill-effect: -0.003 ns). 0.04 ns keeps three times that coupling
export ECO_HOLD_MARGIN = 0.04
# a clock net whose rms current, estimated from the largest corner's capacitance and the driver's shortest
# transition (eco_stage.tcl), exceeds 0.5 mA is split between its driver and a twin. in T19 the clock slew step's
# buf_16 on clknet_4_8_0_clk_trunk_tap_ungated_out (233 fF) put 0.499 mA rms through the single cut at its pin against
# one cut's limit of 0.4 mA (SG13G2 Process Specification, section 2.15; make em 1.248), which the estimate read as
# 0.762 mA, 1.53 times. 0.5 mA so holds a tree net to about 0.33 mA in make em, 0.82 of the limit. a bound of 0.4 mA
# split that net's two buf_8 halves again in the stage's first trial (0.468 and 0.436 mA estimated)
export ECO_CLOCK_CURRENT = 0.5
export ECO_CLOCK_SUPPLY = 1.2
