# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl
source $::env(FLOW_SCRIPTS)/backend_util.tcl

set source $::env(FLOW_ECO_SOURCE)

# ============================================================================
# Routed database, constraints and parasitics
# ============================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

# Sign-off's own extraction where it exists, else the flow's
set block [ord::get_db_block]
foreach corner [sta::scenes] {
  set spef $::env(FLOW_SIGNOFF_PARASITICS)/[dict get $::env(FLOW_SIGNOFF_CORNERS) $corner].spef
  if { ![file exists $spef] } {
    set spef $source/6_final.spef
  }
  utl::info FLW 990 "ECO parasitics for $corner: $spef"
  read_spef -corner $corner $spef
}
report_stage_timing 7_eco_before

# ============================================================================
# Repair
# ============================================================================
# Cells are recorded first, so that only new and resized cells move and only
# their nets are routed again. Pin swaps and buffer removal would change
# nets that no cell change marks, so both are left out. Setup is repaired by
# sizing alone, because rebuffering reads trees from the incremental global
# route that a routed database does not give it (RSZ-0074).
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin $::env(FLOW_SLEW_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(FLOW_ECO_SETUP_MARGIN) -repair_tns 100 \
  -skip_pin_swap -skip_buffer_removal -skip_buffering -verbose
repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal -verbose
limit_slvt

# repair_design sees no wire on a net that carries extracted parasitics, so
# a long, resistive net keeps its slew at the far loads (325 ps against 320
# on a scan-enable net of 86 loads). Loads still over the limit get a buffer
# of their own at their centroid, which takes them off the long net. The
# database escapes the brackets that the report prints bare.
set slew_report $::env(REPORTS_DIR)/7_eco_slew.rpt
report_check_types -max_slew -violators > $slew_report
set far_loads [dict create]
set handle [open $slew_report r]
while { [gets $handle line] >= 0 } {
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name] } {
    set iterm [$block findITerm [string map { [ \\[ ] \\] } $name]]
    if { $iterm != "NULL" && [$iterm getNet] != "NULL" && [$iterm isInputSignal] } {
      dict set far_loads [[$iterm getNet] getName] $iterm 1
    }
  }
}
close $handle
set dbu [$block getDbUnitsPerMicron]
set split 0
dict for { net_name iterms } $far_loads {
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm [dict keys $iterms] {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  set count [llength $pins]
  set index [incr split]
  insert_buffer -buffer_cell $::env(FLOW_ECO_SLEW_BUFFER) -load_pins $pins \
    -location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
}
utl::info FLW 999 "ECO: [dict size $far_loads] nets with far loads over the slew limit split"

# A threshold-voltage twin has the same footprint and pins, so it keeps its
# place and its wires.
proc vt_base { name } {
  regsub {_ASAP7_75t_[A-Z]+$} $name "" base
  return $base
}
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    lappend changed $inst
  } elseif { [vt_base [dict get $before $name]] != [vt_base $master] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
utl::info FLW 991 "ECO: [llength $changed] new or resized cells"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 992 "Placement violations [check_placement -verbose]."

# ============================================================================
# Routing of the changed nets
# ============================================================================
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 993 "ECO: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Rows are filled ahead of routing, for the reason given in detail_route.tcl
filler_placement $::env(FILL_CELLS)

set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
# The incremental router also drops the wires of nets whose cells changed
# threshold voltage, so the test is on the database rather than the list.
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
utl::info FLW 998 "ECO: $unrouted nets without wires before detailed routing"
if { $unrouted > 0 } {
  # A pin without an access point (DRT-1231) can stop the router on nets
  # that were not touched. Routing every signal net again from the kept
  # guides then serves.
  if { [catch { detailed_route {*}$route_args } message] } {
    utl::warn FLW 994 "ECO: detailed route stopped ($message), routing every signal net again"
    foreach net [$block getNets] {
      if { ![$net isSpecial] && [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route {*}$route_args
  }
} else {
  file copy -force $::env(FLOW_ECO_SOURCE_REPORTS)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
}
global_connect

if { ![design_is_routed] } {
  utl::error FLW 995 "ECO: nets left unrouted"
}

# ============================================================================
# Database for the final report of this variant
# ============================================================================
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
