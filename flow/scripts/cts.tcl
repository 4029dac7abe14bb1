# ============================================================================
# cts.tcl  Clock wire model and SRAM clock gates before the tree
# ============================================================================

source $::env(FLOW_SCRIPTS)/flow_util.tcl

# The kit estimates clock wires at 51 ohm/um, near three times the M5
# resistance, and the tree is routed on M4 to M7.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock gates
# ============================================================================
# The tree builder takes a clock gate in front of a macro for a macro sink
# and gives it a shallow tree of its own, which clocked the SRAMs up to
# 120 ps ahead of the registers. The SRAM clock pins and the clock inputs of
# their gates are taken off the tree here, and the post-tree hook hangs each
# gate on the register tree.
set block [ord::get_db_block]
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set gated_net [$iterm getNet]
    if { $gated_net == "NULL" } {
      continue
    }
    set lib_pin [get_lib_pins -quiet [$master getName]/[[$iterm getMTerm] getName]]
    if { $lib_pin == "" || ![get_property [lindex $lib_pin 0] is_register_clock] } {
      continue
    }
    set gate [[$gated_net getFirstOutput] getInst]
    set gate_clock [$gate findITerm CLK]
    if { $gate_clock == "NULL" } {
      utl::error FLW 955 "cts: the clock of [$inst getName] comes from no clock gate"
    }
    lappend ::sram_clock_gates [dict create sram [$inst getName] pin [[$iterm getMTerm] getName] \
      gated_net [$gated_net getName] gate [$gate getName] clock [clock_port $gate_clock]]
    $iterm disconnect
    $gate_clock disconnect
  }
}
utl::info FLW 950 "SRAM clock gates held off the tree: [llength $::sram_clock_gates]"
