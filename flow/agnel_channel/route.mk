# the last few violations clear in the stubborn-tile passes or not at all, and such a pass took up to
# 20 minutes here, so the router stops after 16 and an ECO takes what is left
export DETAILED_ROUTE_END_ITERATION = 16
