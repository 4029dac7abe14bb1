# ============================================================================
# detail_route.tcl  Rows filled ahead of detailed routing
# ============================================================================

# Decap cells carry M1 shapes, and placed after routing they can break the
# spacing to the router's M1 patches. The rows are filled first, so the
# router sees them.
filler_placement $::env(FILL_CELLS)
utl::info FLW 970 "Placement violations after fill [check_placement -verbose]."
