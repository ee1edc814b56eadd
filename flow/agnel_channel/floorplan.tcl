source $::env(FLOW_LIB)/macros.tcl

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set west [expr {[$core xMin] / double($dbu)}]
set east [expr {[$core xMax] / double($dbu)}]
set south [expr {[$core yMin] / double($dbu)}]
set north [expr {[$core yMax] / double($dbu)}]

# histogram srams on the west edge, pins facing the logic between them
set position [find_macro u_hist_pos_ram]
set height [expr {[[$position getMaster] getHeight] / double($dbu)}]
place_macro_at $position $west [expr {$north - $height}] R0

set preceding [find_macro u_hist_pre_ram]
place_macro_at $preceding $west $south MX

# pattern sram in the north-east corner, pins facing south
set pattern [find_macro u_pat_ram]
set width [expr {[[$pattern getMaster] getWidth] / double($dbu)}]
set height [expr {[[$pattern getMaster] getHeight] / double($dbu)}]
place_macro_at $pattern [expr {$east - $width}] [expr {$north - $height}] R0
