# ============================================================================
# macro_place.tcl  SRAM placement, south band and pins by side
# ============================================================================

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr { double([$core xMin]) / $dbu }]
set core_y0 [expr { double([$core yMin]) / $dbu }]
set core_x1 [expr { double([$core xMax]) / $dbu }]
set core_y1 [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_x1 - $core_x0 }]
set core_height [expr { $core_y1 - $core_y0 }]
set die_x1 [expr { double([$die xMax]) / $dbu }]
set die_y1 [expr { double([$die yMax]) / $dbu }]

set halo $::env(FLOW_MACRO_HALO)
set channel $::env(FLOW_PIN_CHANNEL)
set slices 8

# ============================================================================
# SRAMs
# ============================================================================
# Each SRAM stands upright (R0, pins on the west edge) flush against the north
# core edge. A footprint is the pin channel, the halo, the macro and the halo,
# from west to east. Store k sits with its channel over slices 2k and 2k+1,
# the check SRAM is centred and the config SRAM takes the west end.
set wanted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set name [$inst getName]
  set width [expr { double([$master getWidth]) / $dbu }]
  set footprint [expr { $channel + 2 * $halo + $width }]
  if { [regexp {^u_config[./]} $name] } {
    set start 0.0
  } elseif { [regexp {^u_check[./]} $name] } {
    set start [expr { $core_width / 2 - $footprint / 2 }]
  } elseif { [regexp {^u_store_(\d+)[./]} $name -> index] } {
    set start [expr { (2 * $index + 1) * $core_width / $slices - $channel / 2 }]
  } else {
    utl::error FLW 920 "macro_place: no place planned for $name"
  }
  lappend wanted [list $start $footprint $inst]
}
if { [llength $wanted] != 6 } {
  utl::error FLW 921 "macro_place: expected 6 SRAMs, found [llength $wanted]"
}

# Overlapping footprints are merged into abutting clusters, each placed at
# the mean of its members' wanted positions and kept inside the core.
set clusters {}
foreach item [lsort -real -index 0 $wanted] {
  lassign $item start footprint inst
  set cluster [list $start $footprint [list $item]]
  while { [llength $clusters] > 0 } {
    lassign [lindex $clusters end] last_start last_width last_items
    if { $last_start + $last_width <= [lindex $cluster 0] } {
      break
    }
    set clusters [lrange $clusters 0 end-1]
    set items [concat $last_items [lindex $cluster 2]]
    set offset 0.0
    set sum 0.0
    foreach member $items {
      set sum [expr { $sum + [lindex $member 0] - $offset }]
      set offset [expr { $offset + [lindex $member 1] }]
    }
    set cluster [list [expr { $sum / [llength $items] }] $offset $items]
  }
  lassign $cluster start total items
  set start [expr { max(0.0, min($start, $core_width - $total)) }]
  lappend clusters [list $start $total $items]
}
set used 0.0
foreach cluster $clusters {
  set used [expr { $used + [lindex $cluster 1] }]
}
if { $used > $core_width } {
  utl::error FLW 922 "macro_place: footprints need $used um, core is $core_width um wide"
}

# M4 pins lie on the M4 track grid when the macro origin is on a 48 nm step,
# and the outline puts the core top on that step.
set step 0.048
set macro_spans {}
foreach cluster $clusters {
  lassign $cluster start total items
  set offset $start
  foreach member $items {
    lassign $member wanted_start footprint inst
    set master [$inst getMaster]
    set height [expr { double([$master getHeight]) / $dbu }]
    set x [expr { $core_x0 + $offset + $channel + $halo }]
    set x [expr { floor($x / $step) * $step }]
    set y [expr { $core_y1 - $height }]
    if { abs(fmod($y + 1e-6, $step)) > 2e-6 } {
      utl::error FLW 929 "macro_place: core top $core_y1 is off the M4 track grid"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set width [expr { double([$master getWidth]) / $dbu }]
    lappend macro_spans [list [expr { $x - $halo }] [expr { $x + $width + $halo }] [expr { $y - $halo }]]
    puts [format "  %-22s %-16s x %8.3f  y %8.3f  R0" [$inst getName] [$master getName] $x $y]
    set offset [expr { $offset + $footprint }]
  }
}

# ============================================================================
# South band
# ============================================================================
set tallest 0.0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set tallest [expr { max($tallest, double([[$inst getMaster] getHeight]) / $dbu) }]
  }
}
set band [expr { $core_height - $tallest - $halo }]
puts [format "South band: %.3f um (core %.3f um less SRAM %.3f um and halo %.3f um)" \
  $band $core_height $tallest $halo]
if { $band < $::env(FLOW_MIN_BAND) } {
  utl::error FLW 923 "macro_place: south band $band um is below $::env(FLOW_MIN_BAND) um"
}
foreach span $macro_spans {
  if { [lindex $span 2] < $core_y0 + $band - 1e-6 } {
    utl::error FLW 924 "macro_place: a macro halo reaches into the south band"
  }
}

# ============================================================================
# Pins
# ============================================================================
proc pin { name layer x y } {
  set sizes {M3 {0.018 0.2} M4 {0.2 0.024} M5 {0.024 0.2}}
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [dict get $sizes $layer] \
    -force_to_die_boundary
}

# Chains along the south edge, slice 0 at the west end, scan-out and scan-in
# pins of each chain side by side on alternating layers
set column [expr { $core_width / $slices }]
set edge_margin 1.0
set chains_per_slice 64
set pitch [expr { ($column - 2 * $edge_margin) / (2 * $chains_per_slice) }]
for { set slice 0 } { $slice < $slices } { incr slice } {
  for { set index 0 } { $index < $chains_per_slice } { incr index } {
    set chain [expr { $slice * $chains_per_slice + $index }]
    set x [expr { $core_x0 + $slice * $column + $edge_margin + (2 * $index + 0.5) * $pitch }]
    pin "chain_so\[$chain\]" M3 $x 0
    pin "chain_si\[$chain\]" M5 [expr { $x + $pitch }] 0
  }
}

# Chain enable and clock-gate enables in the gap at the centre of the south edge
set centre [expr { $core_x0 + $core_width / 2 }]
set index 0
foreach name {chain_se cg_en[0] cg_en[1] cg_en[2]} {
  pin $name M5 [expr { $centre + ($index - 1.5) * 0.4 }] 0
  incr index
}

# Ring in on the west edge, ring out on the east edge, at mid height
set middle [expr { $core_y0 + $core_height / 2 }]
set west {ring_clk ring_rst_n ring_in_valid}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend west "ring_in_data\[$bit\]"
}
set east {ring_out_valid}
for { set bit 0 } { $bit < 16 } { incr bit } {
  lappend east "ring_out_data\[$bit\]"
}
set index 0
foreach name $west {
  pin $name M4 0 [expr { $middle + ($index - [llength $west] / 2.0) * 0.5 }]
  incr index
}
set index 0
foreach name $east {
  pin $name M4 $die_x1 [expr { $middle + ($index - [llength $east] / 2.0) * 0.5 }]
  incr index
}

# North edge: free spans between the SRAM halos
set spans {}
set x $core_x0
foreach span [lsort -real -index 0 $macro_spans] {
  if { [lindex $span 0] > $x + 1.0 } {
    lappend spans [list [expr { $x + 0.5 }] [expr { [lindex $span 0] - 0.5 }]]
  }
  set x [expr { max($x, [lindex $span 1]) }]
}
if { $core_x1 > $x + 1.0 } {
  lappend spans [list [expr { $x + 0.5 }] [expr { $core_x1 - 0.5 }]]
}

# Core clock, reset, handshake and scan control in the span nearest the centre
set centre_span 0
set best 1e9
for { set index 0 } { $index < [llength $spans] } { incr index } {
  lassign [lindex $spans $index] low high
  set distance [expr { abs(($low + $high) / 2 - $centre) }]
  if { $distance < $best } {
    set best $distance
    set centre_span $index
  }
}
set north_pitch 0.4
set control {hs_req_valid hs_req_ready hs_quiesce_valid hs_quiesce_ready scan_mode clk rst_n scan_en
             hs_done_valid hs_done_ready}
for { set bit 0 } { $bit < 4 } { incr bit } {
  lappend control "hs_done_status\[$bit\]"
}
lassign [lindex $spans $centre_span] low high
if { [llength $control] * $north_pitch > $high - $low } {
  utl::error FLW 925 "macro_place: the centre span is too narrow for the control pins"
}
set start [expr { ($low + $high) / 2 - ([llength $control] - 1) * $north_pitch / 2 }]
set index 0
foreach name $control {
  pin $name M5 [expr { $start + $index * $north_pitch }] $die_y1
  incr index
}

# Scan chain pins: the ring_clk chains at the west end beside the ring stop,
# the clk chains spread over the other spans from west to east
set ring_flops 0
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] &&
       [clock_port [$inst findITerm CLK]] == "ring_clk" } {
    incr ring_flops
  }
}
set chains $::env(FLOW_SCAN_CHAINS)
set ring_chains [expr { int(ceil(double($ring_flops) / $::env(FLOW_SCAN_MAX_LENGTH))) }]
set core_chains [expr { $chains - $ring_chains }]
puts "Scan pins: $core_chains clk chains, $ring_chains ring_clk chains ($ring_flops ring_clk flops)"

set scan_spans [lreplace $spans $centre_span $centre_span]
lassign [lindex $scan_spans 0] low high
if { $ring_chains * 2 * $north_pitch > $high - $low } {
  utl::error FLW 926 "macro_place: the west span is too narrow for the ring chain pins"
}
for { set chain 0 } { $chain < $ring_chains } { incr chain } {
  set index [expr { $core_chains + $chain }]
  set x [expr { $low + 0.5 + 2 * $chain * $north_pitch }]
  pin "scan_in\[$index\]" M5 $x $die_y1
  pin "scan_out\[$index\]" M5 [expr { $x + $north_pitch }] $die_y1
}
set first_low [expr { $low + 0.5 + 2 * $ring_chains * $north_pitch + 0.5 }]
set scan_spans [lreplace $scan_spans 0 0 [list $first_low $high]]

set length 0.0
foreach span $scan_spans {
  set length [expr { $length + max(0.0, [lindex $span 1] - [lindex $span 0]) }]
}
if { $core_chains * 2 * $north_pitch > $length } {
  utl::error FLW 927 "macro_place: north spans too short for the scan pins"
}
for { set chain 0 } { $chain < $core_chains } { incr chain } {
  set position [expr { ($chain + 0.5) * $length / $core_chains }]
  foreach span $scan_spans {
    lassign $span low high
    set span_length [expr { max(0.0, $high - $low) }]
    if { $position <= $span_length } {
      break
    }
    set position [expr { $position - $span_length }]
  }
  set x [expr { min($low + $position, $high - 2 * $north_pitch) }]
  pin "scan_in\[$chain\]" M5 $x $die_y1
  pin "scan_out\[$chain\]" M5 [expr { $x + $north_pitch }] $die_y1
}

# Every port must have been placed above
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 928 "macro_place: port [$bterm getName] has no planned place"
  }
}
