# ============================================================================
# eco_route.tcl  Detailed routing of the nets that the ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_ecc_log_fixed.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The nets without wires are the ones that the ECO changed. Every other
# signal net comes with its wire marked FIXED (wire_type.py), so the router
# routes around it and never rips it up.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 1130 "ECO: $unrouted nets without wires before detailed routing"

# A ripped-up start net can find its pin's access points outside the
# router's window (DRT-1231), which FIXED wires avoid.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 1131 "ECO: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/6_0_ecc_log_routed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
