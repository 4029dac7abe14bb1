# ============================================================================
# place_checks.tcl  Constraints, macros and supplies after global placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Constraints as committed
# ----------------------------------------------------------------------------
# The flow SDC is read again so that its warnings follow the marker line, where
# the Makefile target looks for names that match nothing.
set sdc_file $::env(PLACE_CHECK_SDC)
puts "PLACE_CHECK begin $sdc_file"
read_sdc $sdc_file
check_setup -verbose
puts "PLACE_CHECK end"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED PLACED} } {
    puts "PLACE_CHECK FAIL macro $name is not placed"
    incr failures
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "PLACE_CHECK FAIL macro $name lies outside the core"
    incr failures
  }
  if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
    puts "PLACE_CHECK FAIL macro $name is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      puts "PLACE_CHECK FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
puts "PLACE_CHECK macros [llength $macros]"

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
      incr open
    }
  }
}
if { $open > 0 } {
  puts "PLACE_CHECK FAIL $open supply pins are not connected"
  incr failures
}

puts "PLACE_CHECK failures $failures"
