# ============================================================================
# floorplan_rotated_sram.tcl  Bad floorplan: a store SRAM mirrored
# ============================================================================

read_db $::env(IN)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match "u_store_1*" [$inst getName]] } {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}
write_db $::env(OUT)
