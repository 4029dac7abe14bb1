# ============================================================================
# eco_vt.tcl  Setup of the change mended by VT swaps
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_ecc_log_routed.odb
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# ============================================================================
# Extracted parasitics of the routed database
# ============================================================================
read_spef $::env(RESULTS_DIR)/6_0_ecc_log_vt.spef
report_worst_slack -max

# ============================================================================
# Swaps
# ============================================================================
# The change's cells on a path under FLOW_ECO_VT_MARGIN at the slow corner
# take their SLVT twin, which has the same footprint and pins, so the
# routing stands. Start cells and the change's registers keep their cells.
set block [ord::get_db_block]
set db [ord::get_db]
set margin [expr { $::env(FLOW_ECO_VT_MARGIN) * 1e-12 }]
set swapped [dict create]
for { set pass 1 } { $pass <= 4 } { incr pass } {
  set count 0
  foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max $margin] {
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      set inst_name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
      if { ![string match "eco_ecc_log_*" $inst_name] || [dict exists $swapped $inst_name] } {
        continue
      }
      set inst [$block findInst $inst_name]
      set master [[$inst getMaster] getName]
      if { ![regsub {_ASAP7_75t_[LR]$} $master "_ASAP7_75t_SL" twin] } {
        continue
      }
      set twin_master [$db findMaster $twin]
      if { $twin_master == "NULL" } {
        continue
      }
      $inst swapMaster $twin_master
      dict set swapped $inst_name "$master $twin"
      incr count
    }
  }
  utl::info FLW 1160 "ECO: VT pass $pass swapped $count cells"
  if { $count == 0 } {
    break
  }
}
report_worst_slack -max
report_worst_slack -min

set handle [open $::env(REPORTS_DIR)/eco_vt_swaps.txt w]
dict for { name masters } $swapped {
  puts $handle "$name $masters"
}
close $handle
utl::info FLW 1161 "ECO: [dict size $swapped] cells of the change on SLVT"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
