# ============================================================================
# final.tcl  Grid layer RC and M7 channels before the final report
# ============================================================================

# M8 and M9 carry only the grid, and the kit gives them no resistance, which
# stops the report's drop analysis (PSM-0021). Their values come from the
# generated RC table.
set handle [open $::env(LAYER_PARASITICS_FILE) r]
set table [read $handle]
close $handle
foreach layer { M8 M9 } {
  if { ![regexp "set_layer_rc -layer $layer +-resistance (\\S+) -capacitance (\\S+)" $table -> resistance capacitance] } {
    utl::error FLW 980 "final: $::env(LAYER_PARASITICS_FILE) has no RC for $layer"
  }
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}

# The report deletes the routing obstructions before it writes the DEF, so
# the reserved M7 channels are noted here for the checks after it.
set ::m7_channels {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] == "M7" } {
    lappend ::m7_channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
