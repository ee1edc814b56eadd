# deliberately broken copy of a finished partition: one standard cell taken out of its place, which leaves
# its area undefined
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![[$inst getMaster] isFiller]} {
    $inst setPlacementStatus UNPLACED
    break
  }
}
write_db $::env(BROKEN_DB)
