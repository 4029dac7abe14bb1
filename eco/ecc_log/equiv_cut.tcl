# ============================================================================
# equiv_cut.tcl  Flat cell-function view of one netlist
# ============================================================================

yosys -import

# ============================================================================
# Cell functions
# ============================================================================
# Integrated clock gates carry no output function, so a second pass reads
# them as black boxes beside the modelled cells.
foreach lib $::env(EQUIV_LIBS) {
  read_liberty -ignore_miss_func $lib
}
foreach lib $::env(EQUIV_LIBS) {
  read_liberty -lib -nooverwrite $lib
}
foreach lib $::env(EQUIV_MACROS) {
  read_liberty -lib $lib
}

# ============================================================================
# Netlist, flattened
# ============================================================================
read_verilog $::env(EQUIV_NETLIST)
hierarchy -check -top $::env(EQUIV_TOP)
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
write_json $::env(EQUIV_JSON)
