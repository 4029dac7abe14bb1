# ============================================================================
# place_repair.tcl  Setup repair at SS after detailed placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/flow_util.tcl

# The detailed placement step reads the kit's RC table, so the generated one
# is read again before timing.
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_PLACE) -repair_tns 100 -verbose
limit_slvt

detailed_placement
optimize_mirroring
utl::info FLW 940 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
set slow [lindex $::env(CORNERS) 0]
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner $slow -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
report_checks -path_delay max -corner $slow -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/3_place_endpoints.rpt
puts [format "SLVT share %.1f%%" [slvt_share]]
