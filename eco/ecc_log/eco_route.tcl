# ============================================================================
# eco_route.tcl  Detailed routing of the nets that the ECO changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_ecc_log_placed.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# The nets without wires are the ones that the ECO changed; the router keeps
# every other net's wires as they are.
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 1130 "ECO: $unrouted nets without wires before detailed routing"

# The access points kept in the database hold one pattern a master, while
# start cells still point at the others, so a pin of a start cell whose net
# is ripped up in a later iteration has none (DRT-1231). Pin access is
# therefore run again for every cell first.
pin_access

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 1131 "ECO: nets left unrouted"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
