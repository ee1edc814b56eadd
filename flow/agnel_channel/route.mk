# the last few violations clear in the stubborn-tile passes or not at all, and such a pass took up to
# 20 minutes here, so the router stops after 16 and an ECO takes what is left
export DETAILED_ROUTE_END_ITERATION = 16

# the ECO stage writes the database that finishing reads, in one pass
export ECO_RESULT = 5_route.odb
export ECO_MAX_PASSES = 1
export ECO_CLOCK_NEAR_CELLS = hold
export ECO_CLOCK_AT_FAULT = wire
