# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placement
# ============================================================================

source $::env(FLOW_SCRIPTS)/flow_util.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(FLOW_SCAN_CHAINS)
set max_length $::env(FLOW_SCAN_MAX_LENGTH)

# ============================================================================
# Scan flops by clock
# ============================================================================
# A chain must not end on a synchroniser stage, so those flops are kept away
# from the chain ends.
set sync_flops {}
foreach inst [instances_under [wrapper_instances lbist_sync]] {
  dict set sync_flops [$inst getName] 1
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { ![dict exists $flops $clock] } {
    utl::error FLW 930 "scan_stitch: [$inst getName] is clocked by '$clock'"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

set ring_count [llength [dict get $flops ring_clk]]
set ring_chains [expr { int(ceil(double($ring_count) / $max_length)) }]
set core_chains [expr { $chains - $ring_chains }]
set core_count [llength [dict get $flops clk]]
if { $core_count > $core_chains * $max_length } {
  utl::error FLW 931 "scan_stitch: $core_count clk flops do not fit $core_chains chains of $max_length"
}

# ============================================================================
# Chain order
# ============================================================================
# Flops are cut into strips of equal count from west to east, one strip a
# chain. Each chain runs south down the west half of its strip and back north
# up the east half, since both its scan pins are on the north edge.
proc order_strips { members count } {
  set strips {}
  set sorted [lsort -integer -index 0 $members]
  set total [llength $sorted]
  for { set strip 0 } { $strip < $count } { incr strip } {
    set first [expr { $strip * $total / $count }]
    set last [expr { ($strip + 1) * $total / $count - 1 }]
    set part [lrange $sorted $first $last]
    set half [expr { [llength $part] / 2 }]
    set down [lsort -integer -decreasing -index 1 [lrange $part 0 [expr { $half - 1 }]]]
    set up [lsort -integer -increasing -index 1 [lrange $part $half end]]
    lappend strips [concat $down $up]
  }
  return $strips
}

# Scan pins of each clock's chains, west to east
proc chain_indices { first count } {
  set block [ord::get_db_block]
  set placed {}
  for { set chain $first } { $chain < $first + $count } { incr chain } {
    set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
    lappend placed [list [$box xMin] $chain]
  }
  set indices {}
  foreach item [lsort -integer -index 0 $placed] {
    lappend indices [lindex $item 1]
  }
  return $indices
}

set plan {}
foreach {clock first count} [list clk 0 $core_chains ring_clk $core_chains $ring_chains] {
  if { $count == 0 } {
    continue
  }
  foreach strip [order_strips [dict get $flops $clock] $count] chain [chain_indices $first $count] {
    set order {}
    foreach member $strip {
      lappend order [lindex $member 2]
    }
    # move a synchroniser flop away from the end
    set position [expr { [llength $order] - 1 }]
    while { $position > 0 && [dict exists $sync_flops [[lindex $order $position] getName]] } {
      incr position -1
    }
    if { $position != [llength $order] - 1 } {
      set last [lindex $order $position]
      set order [concat [lreplace $order $position $position] [list $last]]
    }
    dict set plan $chain [list $clock $order]
  }
}

# ============================================================================
# Stitching
# ============================================================================
# SDFH has QN only, so each chain inverts at every flop. The scan-out port is
# driven by a buffer from the last QN, after the tie that held it low in the
# RTL is taken away.
set buffer_master [$db findMaster $::env(FLOW_SCAN_OUT_BUFFER)]
foreach mterm [$buffer_master getMTerms] {
  if { [$mterm getSigType] != "SIGNAL" } {
    continue
  }
  if { [$mterm getIoType] == "INPUT" } {
    set buffer_in [$mterm getName]
  } else {
    set buffer_out [$mterm getName]
  }
}
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 932 "scan_stitch: port $name not found"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain clock length scan_in scan_out"
puts $report "# then one line a flop: chain position instance"
dict for {chain entry} [lsort -stride 2 -integer -index 0 $plan] {
  lassign $entry clock order
  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_q_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if { $old_net != "NULL" } {
    $out_port disconnect
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [[$driver getMaster] getType] == "CORE_TIELOW" &&
           [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
        odb::dbInst_destroy $driver
      }
    }
    if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
      odb::dbNet_destroy $old_net
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $buffer_in] connect $previous
  [$buffer findITerm $buffer_out] connect $out_net

  puts $report "chain $chain $clock [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
  set position 0
  foreach inst $order {
    puts $report "$chain $position [$inst getName]"
    incr position
  }
  puts [format "  chain %2d  %-8s %4d flops" $chain $clock [llength $order]]
}
close $report
global_connect

puts "Scan stitch: $core_count clk flops in $core_chains chains, $ring_count ring_clk flops in $ring_chains chains"
