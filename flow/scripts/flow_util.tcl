# ============================================================================
# flow_util.tcl  Queries shared by the flow hooks
# ============================================================================

# Instance paths of a kept wrapper module, read from the synthesised netlist,
# because the flat database no longer knows module names.
proc wrapper_instances { module } {
  set netlist $::env(RESULTS_DIR)/1_2_yosys.v
  if { ![file exists $netlist] } {
    utl::error FLW 901 "wrapper_instances: $netlist not found"
  }
  set paths {}
  set handle [open $netlist r]
  set current ""
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*module\s+\\?([^\s(]+)} $line -> name] } {
      set current $name
    } elseif { $current == $::env(DESIGN_NAME) &&
               [regexp "^\\s*\\\\?${module}(\\\$\\S*)?\\s+\\\\?(\\S+)\\s*\\(" $line -> suffix path] } {
      lappend paths $path
    }
  }
  close $handle
  return $paths
}

# Instances whose names start with one of the given wrapper paths
proc instances_under { paths } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    foreach path $paths {
      if { [string first "$path/" $name] == 0 } {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, traced back through buffers, inverters and
# clock gates
proc clock_port { iterm } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    set net [$iterm getNet]
    if { $net == "NULL" } {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      return ""
    }
    set iterm $next
  }
  return ""
}

proc cell_area_um2 { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
}

# Share of SLVT cells among standard cells, taps and fill excluded
proc slvt_share { } {
  set total 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    incr total
    if { [string match "*_ASAP7_75t_$::env(FLOW_REPAIR_VT)" [$master getName]] } {
      incr slvt
    }
  }
  if { $total == 0 } {
    return 0.0
  }
  return [expr { 100.0 * $slvt / $total }]
}

# Swaps the SLVT cells with most setup slack back to LVT until the share of
# SLVT cells is within the cap. Repair may pick SLVT without limit.
proc limit_slvt { } {
  set cap $::env(FLOW_SLVT_CAP_PCT)
  set share [slvt_share]
  puts [format "SLVT share %.1f%% (cap %s%%)" $share $cap]
  if { $share <= $cap } {
    return
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] != "CORE" } {
      continue
    }
    incr total
    set name [$master getName]
    if { ![string match "*_ASAP7_75t_$::env(FLOW_REPAIR_VT)" $name] } {
      continue
    }
    regsub "_$::env(FLOW_REPAIR_VT)\$" $name "_$::env(FLOW_PRIMARY_VT)" twin_name
    set twin [$db findMaster $twin_name]
    if { $twin == "NULL" } {
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set pin_slack [get_property $pin slack_max]
      if { $pin_slack != "" && $pin_slack < $slack } {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack $inst $twin]
  }
  set excess [expr { int(ceil(([slvt_share] - $cap) * $total / 100.0)) }]
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $excess <= 0 } {
      break
    }
    [lindex $candidate 1] swapMaster [lindex $candidate 2]
    incr excess -1
  }
  puts [format "SLVT share after swap-back %.1f%%" [slvt_share]]
}
