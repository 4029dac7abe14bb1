# ============================================================================
# post_cts.tcl  SRAM clocks, port register balance and timing repair
# ============================================================================

source $::env(FLOW_SCRIPTS)/flow_util.tcl
source $::env(FLOW_SCRIPTS)/backend_util.tcl

set block [ord::get_db_block]

# ============================================================================
# SRAM clock pins back on their gates
# ============================================================================
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set net [$block findNet $net_name]
  if { $net == "NULL" } {
    utl::error FLW 951 "post_cts: gated clock net $net_name of $inst_name is gone"
  }
  [[$block findInst $inst_name] findITerm $pin_name] connect $net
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
# clock's mean arrival at every corner. Those outside a tighter window are
# moved: an early one gets a buffer of its own, a late one is hung one buffer
# higher up its branch.
set window $::env(FLOW_PORT_SKEW_WINDOW)
set delay_cell [lindex $::env(CTS_BUF_LIST) 0]
set port_pins [port_register_pins $::env(FLOW_PORT_PATTERNS)]
utl::info FLW 952 "Port registers: [llength $port_pins]"

proc pin_corner_offsets { offsets pin } {
  set values {}
  dict for { corner entry } $offsets {
    if { [dict exists $entry offsets $pin] } {
      lappend values [dict get $entry offsets $pin]
    }
  }
  return $values
}

set dbu [$block getDbUnitsPerMicron]
set added 0
set moved 0
for { set round 1 } { $round <= 3 } { incr round } {
  set early [dict create]
  set late {}
  puts "Port register arrival, round $round"
  foreach clock [all_clocks] {
    set offsets [port_offsets [get_name $clock] $port_pins]
    report_port_spread [get_name $clock] $port_pins
    foreach pin $port_pins {
      set values [pin_corner_offsets $offsets $pin]
      if { [llength $values] == 0 } {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if { [tcl::mathfunc::max {*}$values] > $window } {
        lappend late $iterm
      } elseif { [tcl::mathfunc::min {*}$values] < -$window } {
        dict lappend early [[$iterm getNet] getName] [list $iterm $pin]
      }
    }
  }
  if { [dict size $early] == 0 && [llength $late] == 0 } {
    break
  }

  # Early registers on one leaf net share one delay buffer
  dict for { net_name members } $early {
    set x 0.0
    set y 0.0
    set pins {}
    foreach member $members {
      lassign $member iterm pin
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      set x [expr { $x + $inst_x }]
      set y [expr { $y + $inst_y }]
      lappend pins $pin
    }
    set count [llength $members]
    insert_buffer -buffer_cell $delay_cell -load_pins $pins \
      -location [list [expr { $x / $count / $dbu }] [expr { $y / $count / $dbu }]] \
      -buffer_name port_clock_delay_$added -net_name port_clock_delay_net_$added
    incr added
  }

  # Late registers move to the input net of the buffer that drives them
  foreach iterm $late {
    set driver [[$iterm getNet] getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set driver_cell [get_lib_cells -quiet */[[[$driver getInst] getMaster] getName]]
    if { $driver_cell == "" || ![get_property [lindex $driver_cell 0] is_buffer] } {
      continue
    }
    set input_net "NULL"
    foreach candidate [[$driver getInst] getITerms] {
      if { [$candidate isInputSignal] } {
        set input_net [$candidate getNet]
      }
    }
    if { $input_net == "NULL" } {
      continue
    }
    $iterm disconnect
    $iterm connect $input_net
    incr moved
  }
  estimate_parasitics -placement
}
utl::info FLW 953 "Port register balance: $added delay buffers, $moved registers moved up"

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
