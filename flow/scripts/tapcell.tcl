# ============================================================================
# tapcell.tcl  Well taps and end caps around the SRAM halos
# ============================================================================

# Rows are cut inside each SRAM halo, which keeps cells out of it.
tapcell \
  -distance $::env(FLOW_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FLOW_MACRO_HALO) \
  -halo_width_y $::env(FLOW_MACRO_HALO)

set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == $::env(TAP_CELL_NAME) } {
    incr taps
  }
}
puts "Taps and end caps: $taps"
