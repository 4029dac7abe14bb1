# ============================================================================
# cts.tcl  Clock wire model and SRAM clock pins before the tree
# ============================================================================

# The kit estimates clock wires at 51 ohm/um, near three times the M5
# resistance, and the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock pins
# ============================================================================
# The tree builder gives macro clock pins a tree of their own, clocked apart
# from the registers. The SRAM clock pins are taken off the wrapper clock gate
# outputs until the tree is built, so that each gate is a leaf of the
# register tree, and the post-tree hook puts them back.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      continue
    }
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if { $lib_pin == "" || ![get_property [lindex $lib_pin 0] is_register_clock] } {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "SRAM clock pins held off the tree: [llength $::sram_clock_pins]"
