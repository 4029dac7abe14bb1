# ============================================================================
# placed_view.tcl  ECO database without signal wires
# ============================================================================
# The floorplan check reads a placed database, in which a signal wire would
# be an error, so it gets the ECO's cells and pins without the routing.

read_db $::env(IN)
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $::env(OUT)
