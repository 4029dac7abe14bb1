# ============================================================================
# floorplan_sram_in_band.tcl  Bad floorplan: an SRAM lowered into the band
# ============================================================================

read_db $::env(IN)
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] && [string match "u_store_2*" [$inst getName]] } {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr { $y - [ord::microns_to_dbu 12.0] }]
  }
}
write_db $::env(OUT)
