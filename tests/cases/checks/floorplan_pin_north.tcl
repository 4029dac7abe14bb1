# ============================================================================
# floorplan_pin_north.tcl  Bad floorplan: a chain pin on the north edge
# ============================================================================

read_db $::env(IN)
set die [[ord::get_db_block] getDieArea]
set x [ord::dbu_to_microns [expr { [$die xMin] + [$die dx] / 3 }]]
set y [ord::dbu_to_microns [$die yMax]]
place_pin -pin_name {chain_so[5]} -layer M5 -location [list $x $y] -pin_size {0.024 0.2} \
  -force_to_die_boundary
write_db $::env(OUT)
