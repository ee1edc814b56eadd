# the partitions stay black boxes; without their parameter the netlist reader takes them as plain macros
setparam -unset ROTATIONS t:agnel_channel
