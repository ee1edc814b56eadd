# ECO stage settings of the top, read by the ECO stage and the route check only (flow/lib/eco.tcl)

# the ECO stage writes the database that the route check reads, in up to three passes. a leaf clock wire over a
# cell of a rerouted net stays with the router, and a held clock net at a fault is routed anew from its guides:
# the closing run's first top pass ended with 16 Metal2 faults beside such wires, and giving them back with
# their wires did not converge
export ECO_RESULT = 5_4_eco.odb
export ECO_MAX_PASSES = 3
export ECO_CLOCK_NEAR_CELLS = free
export ECO_CLOCK_AT_FAULT = guides
