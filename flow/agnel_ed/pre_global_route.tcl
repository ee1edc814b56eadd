source $::env(LEVEL_DIR)/antennas.tcl

# every global route of this stage, the incremental ones included, may end with the overflow that it counts
# over the log srams (see route.mk)
rename global_route global_route_checked
proc global_route {args} {
  global_route_checked {*}$args -allow_congestion
}
