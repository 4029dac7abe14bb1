# ============================================================================
# post_cts.tcl  SRAM clocks, port register balance and timing repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/flow_util.tcl
source $::env(FLOW_SCRIPTS)/backend_util.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock gates
# ============================================================================
# Each SRAM goes back on its gate, and the gate is hung on the register tree
# beside a leaf buffer near it: on the leaf net, or on the net that feeds the
# leaf buffer, whichever brings the SRAM nearer the registers' mean arrival
# at every corner. On a leaf net the SRAM lags the registers by the gate's
# own delay, 40 to 70 ps at SS, and hold repair at the SRAM inputs then took
# 5,000 buffers more. Taps are held near the gate, because a gate hung far
# along an upper tree net slowed the hundreds of registers below that net.
# The gate is sized for the 25 fF of the SRAM clock pin.
proc register_tree_leaves { clock } {
  set leaves {}
  set register_clock [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ni $::env(CTS_BUF_LIST) } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output == "NULL" || [$output getNet] == "NULL" || [[$output getNet] getSigType] != "CLOCK" } {
      continue
    }
    set leaf 0
    foreach load [[$output getNet] getITerms] {
      set key [[[$load getInst] getMaster] getName]/[[$load getMTerm] getName]
      if { ![dict exists $register_clock $key] } {
        set lib_pin [get_lib_pins -quiet $key]
        dict set register_clock $key [expr { $lib_pin != "" && [get_property [lindex $lib_pin 0] is_register_clock] }]
      }
      if { [dict get $register_clock $key] } {
        set leaf 1
        break
      }
    }
    if { $leaf && [clock_port [$inst findITerm A]] == $clock } {
      lappend leaves $inst
    }
  }
  return $leaves
}

proc distance { inst_a inst_b } {
  lassign [$inst_a getLocation] xa ya
  lassign [$inst_b getLocation] xb yb
  return [expr { abs($xa - $xb) + abs($ya - $yb) }]
}

# on the nearest leaf net first
set leaves [dict create]
foreach entry $::sram_clock_gates {
  set clock [dict get $entry clock]
  set gate [$block findInst [dict get $entry gate]]
  [[$block findInst [dict get $entry sram]] findITerm [dict get $entry pin]] connect \
    [$block findNet [dict get $entry gated_net]]
  if { ![dict exists $leaves $clock] } {
    dict set leaves $clock [register_tree_leaves $clock]
  }
  set nearest ""
  foreach leaf [dict get $leaves $clock] {
    if { $nearest == "" || [distance $leaf $gate] < [distance $nearest $gate] } {
      set nearest $leaf
    }
  }
  if { $nearest == "" } {
    utl::error FLW 957 "post_cts: no register tree leaf of $clock for [dict get $entry gate]"
  }
  [$gate findITerm CLK] connect [[$nearest getFirstOutput] getNet]
}
estimate_parasitics -placement

# the smallest gate that meets the slew target at every corner
set unsized $::sram_clock_gates
foreach cell $::env(FLOW_SRAM_GATE_CELLS) {
  foreach entry $unsized {
    [$block findInst [dict get $entry gate]] swapMaster [[ord::get_db] findMaster $cell]
  }
  set remaining {}
  foreach entry $unsized {
    if { [get_property [get_pins [dict get $entry sram]/[dict get $entry pin]] slew_max_rise] > $::env(FLOW_SRAM_CLOCK_SLEW) } {
      lappend remaining $entry
    }
  }
  set unsized $remaining
}
if { [llength $unsized] > 0 } {
  utl::warn FLW 956 "post_cts: [llength $unsized] SRAM clock pins stay above $::env(FLOW_SRAM_CLOCK_SLEW) ps of slew"
}

# then on the tap nearest the mean
set radius [expr { $::env(FLOW_SRAM_LEAF_RADIUS) * $dbu }]
set means [dict create]
foreach entry $::sram_clock_gates {
  set clock [dict get $entry clock]
  if { ![dict exists $means $clock] } {
    dict set means $clock [register_means $clock]
  }
  set gate [$block findInst [dict get $entry gate]]
  set gate_in [pin_arrivals [get_pins [dict get $entry gate]/CLK] $clock]
  set sram_in [pin_arrivals [get_pins [dict get $entry sram]/[dict get $entry pin]] $clock]
  set best ""
  set best_offset 1e9
  foreach leaf [dict get $leaves $clock] {
    if { [distance $leaf $gate] > $radius } {
      continue
    }
    foreach iterm [$leaf getITerms] {
      if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "CLOCK" } {
        continue
      }
      set tap [pin_arrivals [get_pins [$leaf getName]/[[$iterm getMTerm] getName]] $clock]
      set offset 0.0
      dict for { corner mean } [dict get $means $clock] {
        set predicted [expr { [dict get $tap $corner] + [dict get $sram_in $corner] - [dict get $gate_in $corner] }]
        set offset [expr { max($offset, abs($predicted - $mean)) }]
      }
      if { $offset < $best_offset } {
        set best [$iterm getNet]
        set best_offset $offset
      }
    }
  }
  if { $best != "" } {
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $best
  }
}
estimate_parasitics -placement

foreach entry $::sram_clock_gates {
  set clock [dict get $entry clock]
  set sram_pin [get_pins [dict get $entry sram]/[dict get $entry pin]]
  set offsets {}
  dict for { corner time } [pin_arrivals $sram_pin $clock] {
    lappend offsets [format "%s %+.1f ps" $corner [expr { $time - [dict get $means $clock $corner] }]]
  }
  set gate [$block findInst [dict get $entry gate]]
  utl::info FLW 951 [format "%s: %s on %s, slew %.1f ps, against the register mean %s" \
    [dict get $entry sram] [[$gate getMaster] getName] [[[$gate findITerm CLK] getNet] getName] \
    [get_property $sram_pin slew_max_rise] [join $offsets ", "]]
}

# ============================================================================
# Constraints with the built tree
# ============================================================================
# Port delays are counted from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ============================================================================
# Port registers
# ============================================================================
# Sign-off holds the registers at the ports within a window about their
# clock's mean arrival at every corner. The tree holds them within about
# 25 ps of it. A leaf net whose port registers still come early gets a delay
# buffer in front of them, which is kept only where it brings them inside
# the window at every corner. Late registers are reported, since moving
# them one level up the tree overshot by 50 ps and more.
set window $::env(FLOW_PORT_SKEW_WINDOW)
set delay_cell [lindex $::env(CTS_BUF_LIST) 0]
set port_pins [port_register_pins $::env(FLOW_PORT_PATTERNS)]
utl::info FLW 952 "Port registers: [llength $port_pins]"

# worst offsets of each port register over the corners, as {pin {low high}}
proc port_offset_range { clocks pins } {
  set range [dict create]
  foreach clock $clocks {
    dict for { corner entry } [port_offsets $clock $pins] {
      dict for { pin offset } [dict get $entry offsets] {
        if { [dict exists $range $pin] } {
          lassign [dict get $range $pin] low high
          dict set range $pin [list [expr { min($low, $offset) }] [expr { max($high, $offset) }]]
        } else {
          dict set range $pin [list $offset $offset]
        }
      }
    }
  }
  return $range
}

set clocks [lmap clock [all_clocks] { get_name $clock }]
puts "Port register arrival after the tree"
foreach clock $clocks {
  report_port_spread $clock $port_pins
}
set early [dict create]
dict for { pin range } [port_offset_range $clocks $port_pins] {
  if { [lindex $range 0] < -$window } {
    dict lappend early [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
  }
}
set delays [dict create]
dict for { net_name pins } $early {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] inst_x inst_y
    set x [expr { $x + $inst_x }]
    set y [expr { $y + $inst_y }]
  }
  set count [llength $pins]
  set name port_clock_delay_[dict size $delays]
  insert_buffer -buffer_cell $delay_cell -load_pins $pins \
    -location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]] \
    -buffer_name $name -net_name ${name}_net
  # The tool appends a number to the names given, so the buffer is found
  # as the new driver of the registers.
  set buffer [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  dict set delays [$buffer getName] $pins
}
if { [dict size $delays] > 0 } {
  estimate_parasitics -placement
  set range [port_offset_range $clocks $port_pins]
  set undone {}
  dict for { name pins } $delays {
    foreach pin $pins {
      lassign [dict get $range $pin] low high
      if { $low < -$window || $high > $window } {
        lappend undone $name
        break
      }
    }
  }
  # remove_buffers with no argument, or a name that matches nothing, takes
  # out every buffer, the clock tree too
  foreach name $undone {
    set cell [get_cells -quiet $name]
    if { [llength $cell] != 1 } {
      utl::error FLW 959 "post_cts: delay buffer $name not found"
    }
    remove_buffers $cell
  }
  if { [llength $undone] > 0 } {
    estimate_parasitics -placement
  }
  utl::info FLW 953 "Port register delay buffers: [dict size $delays] tried, [expr { [dict size $delays] - [llength $undone] }] kept"
}
set late 0
dict for { pin range } [port_offset_range $clocks $port_pins] {
  if { [lindex $range 1] > $window } {
    incr late
  }
}
if { $late > 0 } {
  utl::warn FLW 958 "post_cts: $late port registers arrive over $window ps after their clock's mean"
}

set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
repair_timing -setup -setup_margin $::env(FLOW_SETUP_MARGIN_CTS) -repair_tns 100 -verbose
repair_timing -hold -hold_margin $::env(FLOW_HOLD_MARGIN) -verbose
limit_slvt

detailed_placement
optimize_mirroring
utl::info FLW 954 "Placement violations [check_placement -verbose]."
estimate_parasitics -placement

# ============================================================================
# Reports
# ============================================================================
report_stage_timing 4_cts
set channel [open $::env(REPORTS_DIR)/4_cts_port_clock.rpt w]
foreach clock [all_clocks] {
  report_port_spread [get_name $clock] $port_pins $channel
}
close $channel
puts [exec cat $::env(REPORTS_DIR)/4_cts_port_clock.rpt]
puts [format "SLVT share %.1f%%" [slvt_share]]
