source [file join $::env(FLOW_LIB) .. agnel_channel floorplan.tcl]

# deliberately broken: the pattern sram is moved onto the position histogram sram
set overlap [find_macro u_pat_ram]
place_macro_at $overlap 500.0 [expr {$north - [[$overlap getMaster] getHeight] / double($dbu)}] R0
