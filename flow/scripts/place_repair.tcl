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
# The functional view holds scan_mode and scan_en low, as the func mode of
# sign-off does. The case analysis lives only in this session.
set slow [lindex $::env(CORNERS) 0]
report_worst_slack -max -digits 1
report_tns -digits 1
puts [format "SLVT share %.1f%%" [slvt_share]]

set report $::env(REPORTS_DIR)/3_place_setup.rpt
set endpoints $::env(REPORTS_DIR)/3_place_endpoints.rpt
report_checks -path_delay max -corner $slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -corner $slow -group_path_count 500 -endpoint_path_count 1 -format end \
  -digits 1 > $endpoints

set_case_analysis 0 [get_ports {scan_mode scan_en}]
puts "Functional view (scan_mode = 0, scan_en = 0)"
report_worst_slack -max -digits 1
report_checks -path_delay max -corner $slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  >> $report
report_checks -path_delay max -corner $slow -group_path_count 500 -endpoint_path_count 1 -format end \
  -digits 1 >> $endpoints
unset_case_analysis [get_ports {scan_mode scan_en}]
