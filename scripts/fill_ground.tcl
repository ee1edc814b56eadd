# a copy of a filled database with every fill shape as wiring of VSS, for an extraction that sees the fill.
# grounded fill couples more than floating fill, so timing on this copy bounds the fill's effect from above
foreach name {GROUND_DB GROUND_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(GROUND_DB)
set block [ord::get_db_block]
set ground [$block findNet VSS]
if {$ground eq "NULL"} {
  error "no VSS net in $::env(GROUND_DB)"
}
set fills [$block getFills]
if {[llength $fills] == 0} {
  error "$::env(GROUND_DB) holds no fill"
}

set wire [odb::dbSWire_create $ground ROUTED]
foreach fill $fills {
  set rect [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] NONE
  odb::dbFill_destroy $fill
}
puts "fill_ground: [llength $fills] fill shapes as VSS wiring"
write_db $::env(GROUND_OUT)
