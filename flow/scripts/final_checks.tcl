# ============================================================================
# final_checks.tcl  Timing per corner, port clocks, M7 and DRC summary
# ============================================================================

source $::env(FLOW_SCRIPTS)/backend_util.tcl

set block [ord::get_db_block]

# ============================================================================
# Timing with the parasitics of each corner
# ============================================================================
# The stock report reads the SPEF once, which leaves the fast corner's hold
# a few ps off. Sign-off reads it for every corner.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage_timing 6_final

set channel [open $::env(REPORTS_DIR)/6_final_port_clock.rpt w]
set port_pins [port_register_pins $::env(FLOW_PORT_PATTERNS)]
set port_spread 0.0
foreach clock [all_clocks] {
  set port_spread [expr { max($port_spread, [report_port_spread [get_name $clock] $port_pins $channel]) }]
}
close $channel
puts [exec cat $::env(REPORTS_DIR)/6_final_port_clock.rpt]

report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORTS_DIR)/6_final_electrical.rpt

# ============================================================================
# Signal wires in the reserved M7 channels
# ============================================================================
set in_channels 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire == "NULL" || [$net isSpecial] } {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set layer [$path_shape cget -layer]
      if { $layer == "NULL" || [$layer getName] != "M7" } {
        continue
      }
      set box [$path_shape cget -shape]
      foreach channel $::m7_channels {
        lassign $channel x0 y0 x1 y1
        if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
          incr in_channels
          break
        }
      }
    }
  }
}
utl::info FLW 981 "Signal shapes in the [llength $::m7_channels] reserved M7 channels: $in_channels"

# ============================================================================
# Summary
# ============================================================================
set drc_count 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { [file exists $drc_report] } {
  set handle [open $drc_report r]
  while { [gets $handle line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } {
      incr drc_count
    }
  }
  close $handle
}
set summary [open $::env(REPORTS_DIR)/6_final_summary.txt w]
puts $summary [exec cat $::env(REPORTS_DIR)/6_final_timing.rpt]
puts $summary [format "port register spread %.1f ps" $port_spread]
puts $summary "router DRC markers $drc_count"
puts $summary "signal shapes in reserved M7 channels $in_channels"
close $summary
puts [exec cat $::env(REPORTS_DIR)/6_final_summary.txt]

if { $in_channels > 0 } {
  utl::error FLW 982 "final: $in_channels signal shapes lie in the reserved M7 channels"
}
