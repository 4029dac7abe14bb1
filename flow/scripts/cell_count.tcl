# ============================================================================
# cell_count.tcl  Synthesised cell count without buffers
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

set cells 0
set buffers 0
set inverters 0
set flops 0
set macros 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  incr cells
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [string match "BUF*" $name] || [string match "HB*" $name] } {
    incr buffers
  } elseif { [string match "INV*" $name] } {
    incr inverters
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $name] } {
    incr flops
  }
}

set lines [list \
  [format "cells_without_buffers %d" [expr { $cells - $buffers }]] \
  [format "cells                 %d" $cells] \
  [format "buffers               %d" $buffers] \
  [format "inverters             %d" $inverters] \
  [format "flops                 %d" $flops] \
  [format "macros                %d" $macros] \
  [format "cell_area_um2         %.1f" $area]]
set out [open $::env(OUT) w]
puts $out "# synthesised netlist [file tail $::env(ODB)]"
foreach line $lines {
  puts $out $line
  puts $line
}
close $out
