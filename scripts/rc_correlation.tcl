# ============================================================================
# rc_correlation.tcl  Flow per-layer RC against OpenRCX extraction
# ============================================================================
# Usage: ODB=routed.odb LAYER_RC=layer_rc.tcl \
#          openroad -no_init -exit -threads 4 scripts/rc_correlation.tcl
#
# Every wire segment of the routed design is extracted with the kit's rules,
# one resistor a shape, and summed by layer. Unit R is the resistance over
# the centre-line length, and unit C is the segment's capacitance to ground
# and to its neighbours over the same length, so that the figures compare with
# the flow's estimate of unit value times length.

set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [expr {[info exists ::env(ODB)] ? $::env(ODB) :
                    "$root/build/flow/results/asap7/sisteron_lbist/base/6_final.odb"}]
set table_file [expr {[info exists ::env(LAYER_RC)] ? $::env(LAYER_RC) : "$root/build/setup/layer_rc.tcl"}]
set rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set layers {M2 M3 M4 M5 M6 M7}
set limit_pct 5.0

proc fail {text} {
  puts "ERROR $text"
  puts "FAIL rc_correlation"
  exit 1
}

# ----------------------------------------------------------------------------
# Flow RC table
# ----------------------------------------------------------------------------
# The ASAP7 libraries set the units, so the table is in kohm/um and fF/um.
foreach file [list $odb_file $table_file $rules_file] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}
set handle [open $table_file]
while {[gets $handle line] >= 0} {
  if {![regexp {^\s*set_layer_rc\s+-layer\s} $line]} {
    continue
  }
  if {![regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $line \
          -> layer resistance capacitance] ||
      ![string is double -strict $resistance] || ![string is double -strict $capacitance]} {
    fail "$table_file: cannot parse '$line'"
  }
  set flow_r($layer) [expr {$resistance * 1000.0}]
  set flow_c($layer) $capacitance
}
close $handle
foreach layer $layers {
  if {![info exists flow_r($layer)]} {
    fail "$table_file has no set_layer_rc for $layer"
  }
}

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $rules_file -max_res 0 -no_merge_via_res

# ----------------------------------------------------------------------------
# Sums by layer
# ----------------------------------------------------------------------------
foreach layer $layers {
  set length($layer) 0.0
  set ohms($layer) 0.0
  set farads($layer) 0.0
  set segments($layer) 0
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] in {POWER GROUND} || $wire == "NULL"} {
    continue
  }
  foreach segment [$net getRSegs] {
    set shape [$wire getShape [$segment getShapeId]]
    if {[$shape isVia]} {
      continue
    }
    set layer [[$shape getTechLayer] getName]
    if {$layer ni $layers} {
      continue
    }
    set length($layer) [expr {$length($layer) + double([$shape getLength]) / $dbu}]
    set ohms($layer) [expr {$ohms($layer) + [$segment getResistance 0]}]
    set farads($layer) [expr {$farads($layer) + [$segment getCapacitance 0 1.0]}]
    incr segments($layer)
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
puts "layer  segments  length_um   R_flow   R_ext  ratio    C_flow   C_ext  ratio"
puts "                             ohm/um  ohm/um           fF/um   fF/um"
set worst 0.0
set missing {}
foreach layer $layers {
  if {$length($layer) == 0.0} {
    lappend missing $layer
    puts [format "%-5s  %8d  %9.1f  %7.2f       -      -   %7.4f       -      -" \
            $layer 0 0.0 $flow_r($layer) $flow_c($layer)]
    continue
  }
  set ext_r [expr {$ohms($layer) / $length($layer)}]
  set ext_c [expr {$farads($layer) / $length($layer)}]
  set ratio_r [expr {$flow_r($layer) / $ext_r}]
  set ratio_c [expr {$flow_c($layer) / $ext_c}]
  puts [format "%-5s  %8d  %9.1f  %7.2f %7.2f  %5.3f   %7.4f %7.4f  %5.3f" $layer $segments($layer) \
          $length($layer) $flow_r($layer) $ext_r $ratio_r $flow_c($layer) $ext_c $ratio_c]
  foreach ratio [list $ratio_r $ratio_c] {
    set worst [expr {max($worst, abs($ratio - 1.0) * 100.0)}]
  }
}
if {[llength $missing] > 0} {
  fail "no routed wire on [join $missing {, }]"
}
puts [format "FIGURE rc_correlation_worst_pct %.2f" $worst]
if {$worst > $limit_pct} {
  puts [format "FAIL rc_correlation %.2f%% off extraction, limit %.0f%%" $worst $limit_pct]
  exit 1
}
puts [format "PASS rc_correlation within %.2f%% of extraction on [join $layers {, }]" $worst]
