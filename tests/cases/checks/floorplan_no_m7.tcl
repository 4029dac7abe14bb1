# ============================================================================
# floorplan_no_m7.tcl  Bad floorplan: M7 reservation removed
# ============================================================================

read_db $::env(IN)
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M7" } {
    odb::dbObstruction_destroy $obstruction
  }
}
write_db $::env(OUT)
