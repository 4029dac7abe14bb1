# ============================================================================
# eco_route.tcl  Detailed routing after the release 1.1 ECO
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed $::env(RESULTS_DIR)/6_0_ecc_log_placed.odb
read_db $placed

# Every signal net is routed again from its global route guides, the
# placement kept. The detailed router's incremental mode on the placed
# database had stopped with DRT-1231 on untouched start nets.
set block [ord::get_db_block]
set changed 0
set total 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  incr total
  if { [$net getWire] == "NULL" } {
    incr changed
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1130 "ECO: $changed changed nets of $total signal nets; every signal net routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
if { ![design_is_routed] } {
  utl::error FLW 1131 "ECO: nets left unrouted"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb

set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
