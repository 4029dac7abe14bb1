# ============================================================================
# views.tcl  Hand-off views of the final database, one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

set corner $::env(CORNERS)
set name [dict get $::env(FLOW_SIGNOFF_CORNERS) $corner]
set views $::env(FLOW_VIEWS_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

# ============================================================================
# Database and constraints
# ============================================================================
# The session holds one corner, since with several loaded a timing model
# takes the slow corner's clock-to-output at the fast one too. The SDC is
# read without its driving cells, which the timing model would otherwise
# count into every arc.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell { args } { }
set ::clock_tree_built 1
source $::env(FLOW_VIEW_SDC)
rename set_driving_cell ""
rename sdc_set_driving_cell set_driving_cell

# ============================================================================
# Abstract, netlist and constraints (first session only)
# ============================================================================
# The M7 channels stay open in the abstract for chip routes across the
# block, so the reservation's blockages are left out of it.
if { $::env(FLOW_VIEW_SHARED) } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channels {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M7" } {
      lappend channels [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        { expr { double($value) / $dbu } }]
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $views/$design.lef

  set handle [open $views/$design.lef r]
  set layer ""
  set covered 0
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
      continue
    }
    if { $layer != "M7" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1] } {
      continue
    }
    foreach channel $channels {
      lassign $channel cx0 cy0 cx1 cy1
      if { $x1 > $cx0 + 1e-6 && $x0 < $cx1 - 1e-6 && $y1 > $cy0 + 1e-6 && $y0 < $cy1 - 1e-6 } {
        incr covered
        break
      }
    }
  }
  close $handle
  utl::info FLW 996 "Abstract: [llength $channels] open M7 channels, $covered M7 shapes inside them"
  if { $covered > 0 } {
    utl::error FLW 997 "views: the abstract blocks the reserved M7 channels"
  }
  write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
  write_sdc -no_timestamp $views/$design.sdc
}

# ============================================================================
# Parasitics and timing model
# ============================================================================
# The kit has one set of extraction rules, so every corner's SPEF carries the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$name.spef
read_spef $views/${design}_$name.spef

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$name $views/${design}_$name.lib
