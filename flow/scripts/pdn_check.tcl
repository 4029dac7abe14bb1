# ============================================================================
# pdn_check.tcl  Every supply pin on a connected grid
# ============================================================================

set block [ord::get_db_block]

# supply pins of every instance
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      if { $open < 10 } {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open
    }
  }
}
if { $open > 0 } {
  utl::error FLW 960 "pdn_check: $open supply pins are not connected"
}

# grid shapes, vias and pins of each supply net
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    utl::error FLW 961 "pdn_check: $net grid is not connected: $message"
  }
}
puts "Power grid: every supply pin connected, VDD and VSS grids whole"
