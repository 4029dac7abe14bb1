# ============================================================================
# eco.tcl  Release 1.1 ECO on the signed-off release 1.0 database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_SCRIPTS)/flow_util.tcl
source $::env(FLOW_SCRIPTS)/backend_util.tcl
package require json

set source $::env(FLOW_ECO_SOURCE)

# ============================================================================
# Signed-off database, constraints and the mapped change
# ============================================================================
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(FLOW_ECO_DELTA) r]
set delta [dict get [json::json2dict [read $handle]] modules ecc_log_eco]
close $handle

set start_insts [dict create]
set start_nets [dict create]
set start_masters [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] 1
  dict set start_masters [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Global routing with the release's layers, capacities and M7 reservation
set ::flow_scripts_dir $::env(FLOW_SCRIPTS)
source $::env(FLOW_SCRIPTS)/global_route.tcl
global_route -start_incremental

# ============================================================================
# Registers and nets of release 1.0
# ============================================================================
# Registers go by their RTL name, without the mapping suffix and escapes.
proc bare { name } {
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  return [string map { \\ "" } $name]
}
proc escaped { name } {
  return [string map { [ \\[ ] \\] } $name]
}

set registers [dict create]
foreach inst [$block getInsts] {
  if { [string match "SDFH*" [[$inst getMaster] getName]] } {
    dict set registers [bare [$inst getName]] $inst
  }
}
proc register { name } {
  if { ![dict exists $::registers $name] } {
    utl::error FLW 1101 "ECO: register $name not found"
  }
  return [dict get $::registers $name]
}
proc pin_net { inst pin } {
  set net [[$inst findITerm $pin] getNet]
  if { $net == "NULL" } {
    utl::error FLW 1102 "ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}
proc named_net { name } {
  set net [$::block findNet [escaped $name]]
  if { $net == "NULL" } {
    utl::error FLW 1103 "ECO: net $name not found"
  }
  return $net
}

# ============================================================================
# Taps: each input bit of the change and the net that it reads
# ============================================================================
set response_bits { 0 4 5 6 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23
                    32 36 37 38 40 41 42 43 44 45 46 47 48 49 50 51 52 53 54 55 }
set taps [dict create]
for { set slice 0 } { $slice < 8 } { incr slice } {
  set store "g_store\[[expr { $slice / 2 }]\].u_state_store"
  set half [expr { $slice % 2 }]
  dict set taps "corrected_qn $slice" [pin_net [register "$store.ecc_corrected\[$half\]"] QN]
  dict set taps "uncorrectable_qn $slice" [pin_net [register "$store.ecc_uncorrectable\[$half\]"] QN]
  for { set bit 0 } { $bit < 8 } { incr bit } {
    dict set taps "syndrome_qn [expr { 8 * $slice + $bit }]" \
      [pin_net [register "$store.syndrome_q\[[expr { 8 * $half + $bit }]\]"] QN]
  }
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set taps "read_row_qn $bit" [pin_net [register "g_store\[0\].u_state_store.ram_addr\[$bit\]"] QN]
  dict set taps "req_index_qn $bit" [pin_net [register "u_ring_cdc.req_index\[$bit\]"] QN]
  dict set taps "register_index_qn $bit" [pin_net [register "u_config_port.register_index\[$bit\]"] QN]
}
dict set taps "clk_half_rst 0" [named_net u_ring_cdc.clk_half_rst]
foreach { port name } { head_settled_qn u_ring_cdc.head_settled fetch_pending_qn u_ring_cdc.fetch_pending
                        req_fetch_qn u_ring_cdc.req_fetch req_space_qn u_ring_cdc.req_space
                        seg_running_qn u_control.seg_running register_fetch_1_qn u_config_port.register_fetch_1
                        row_fetch_2_qn u_config_port.row_fetch_2 } {
  dict set taps "$port 0" [pin_net [register $name] QN]
}

dict set taps "segment_completed_d 0" [pin_net [register u_control.segment_completed] D]
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set taps "fail_slices_qn $bit" [pin_net [register "u_control.fail_slices\[$bit\]"] QN]
}

# Changed registers: the old next value enters the change and its output
# drives D.
set changed_flops [dict create]
foreach bit $response_bits index [lsearch -all $response_bits *] {
  dict set changed_flops "response $index" [register "u_config_port.rsp_data\[$bit\]"]
}
for { set bit 0 } { $bit < 8 } { incr bit } {
  dict set changed_flops "fail_slices $bit" [register "u_control.fail_slices\[$bit\]"]
}
dict for { key flop } $changed_flops {
  lassign $key port index
  dict set taps "${port}_in $index" [pin_net $flop D]
}

# ============================================================================
# Cells and nets of the change
# ============================================================================
proc master { name } {
  set master [$::db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 1104 "ECO: cell $name not in the libraries"
  }
  return $master
}

# Port bits by net number
set port_of_bit [dict create]
dict for { port info } [dict get $delta ports] {
  set index 0
  foreach bit [dict get $info bits] {
    dict set port_of_bit $bit [list $port $index]
    incr index
  }
}

set added {}
set new_flops {}
set serial 0
set bit_nets [dict create]
proc bit_net { bit } {
  if { ![dict exists $::bit_nets $bit] } {
    dict set ::bit_nets $bit [odb::dbNet_create $::block "eco_ecc_log_net_$bit"]
  }
  return [dict get $::bit_nets $bit]
}

set clock_pins {}
set reset_pins {}
set tap_loads [dict create]
set changed_out [dict create]
dict for { name cell } [dict get $delta cells] {
  set type [dict get $cell type]
  if { [string match "DFFHQN*" $type] } {
    set inst_name [escaped "u_config_port.$name"]
    set inst [odb::dbInst_create $block [master SDFHx1_ASAP7_75t_L] $inst_name]
    lappend new_flops $inst
  } else {
    set inst [odb::dbInst_create $block [master $type] "eco_ecc_log_[incr serial]"]
  }
  lappend added $inst
  dict for { pin bits } [dict get $cell connections] {
    set bit [lindex $bits 0]
    set iterm [$inst findITerm $pin]
    if { [dict exists $port_of_bit $bit] } {
      lassign [dict get $port_of_bit $bit] port index
      switch -- $port {
        clk          { lappend clock_pins $iterm }
        rst          { lappend reset_pins $iterm }
        response_out -
        fail_slices_out { dict set changed_out "[string range $port 0 end-4] $index" $iterm }
        default      { dict lappend tap_loads "$port $index" $iterm }
      }
    } else {
      $iterm connect [bit_net $bit]
    }
  }
}

# Outputs of the change drive the changed registers
dict for { key flop } $changed_flops {
  set d_pin [$flop findITerm D]
  $d_pin disconnect
  set net [odb::dbNet_create $block "eco_ecc_log_[join $key _]"]
  $d_pin connect $net
  [dict get $changed_out $key] connect $net
}
utl::info FLW 1110 "ECO: [llength $added] cells of the change, [llength $new_flops] registers"

# ============================================================================
# Tap buffers beside the driver of each net read
# ============================================================================
# The old net gains one short load, so release 1.0's paths keep their
# timing, and the new wire hangs on the buffer. A changed register's old
# next value is read directly beside it.
proc driver_point { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [[$iterm getInst] getLocation]
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

set tap_buffer [master $::env(FLOW_ECO_TAP_BUFFER)]
set fixed_points [dict create]
set tap_count 0
dict for { key loads } $tap_loads {
  set net [dict get $taps $key]
  if { [lindex $key 0] in { response_in fail_slices_in } } {
    foreach iterm $loads {
      $iterm connect $net
    }
    continue
  }
  set buffer [odb::dbInst_create $block $tap_buffer "eco_ecc_log_tap_[incr tap_count]"]
  set out [odb::dbNet_create $block "eco_ecc_log_tap_net_$tap_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  foreach iterm $loads {
    $iterm connect $out
  }
  lassign [driver_point $net] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  dict set fixed_points [$buffer getName] 1
}
foreach flop [dict values $changed_flops] {
  dict set fixed_points [$flop getName] 1
}

# ============================================================================
# First placement: each new cell at the mean of its neighbours
# ============================================================================
# Tap buffers and the changed registers hold; clock and reset nets are left
# out of the means.
proc inst_point { inst } {
  lassign [$inst getLocation] x y
  return [list $x $y]
}
set movable {}
foreach inst $added {
  if { ![dict exists $fixed_points [$inst getName]] } {
    lappend movable $inst
  }
}
lassign [[$block getCoreArea] xMin] core_x0
set core [$block getCoreArea]
set centre [list [expr { ([$core xMin] + [$core xMax]) / 2 }] [expr { ([$core yMin] + [$core yMax]) / 2 }]]
set point [dict create]
foreach inst $added {
  if { [dict exists $fixed_points [$inst getName]] } {
    dict set point [$inst getName] [inst_point $inst]
  } else {
    dict set point [$inst getName] $centre
  }
}
proc neighbours { inst } {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 24 } {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if { $peer != $inst } {
        lappend result $peer
      }
    }
  }
  return $result
}
set peers [dict create]
foreach inst $movable {
  dict set peers [$inst getName] [neighbours $inst]
}
for { set pass 0 } { $pass < 60 } { incr pass } {
  foreach inst $movable {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach peer [dict get $peers [$inst getName]] {
      set name [$peer getName]
      if { [dict exists $point $name] } {
        lassign [dict get $point $name] x y
      } else {
        lassign [$peer getLocation] x y
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      incr count
    }
    if { $count > 0 } {
      dict set point [$inst getName] [list [expr { int($sum_x / $count) }] [expr { int($sum_y / $count) }]]
    }
  }
}
foreach inst $movable {
  lassign [dict get $point [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Clock: each new register on the nearest leaf of the clk tree
# ============================================================================
# At most FLOW_ECO_LEAF_SINKS new sinks a leaf, to keep its skew.
set leaves {}
foreach net [$block getNets] {
  if { [regexp {^clknet_leaf_[0-9]+_clk$} [$net getName]] } {
    lassign [driver_point $net] x y
    lappend leaves [list $net $x $y]
  }
}
set leaf_use [dict create]
set clock_report {}
foreach iterm $clock_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    if { [dict exists $leaf_use [$net getName]] &&
         [dict get $leaf_use [$net getName]] >= $::env(FLOW_ECO_LEAF_SINKS) } {
      continue
    }
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  dict incr leaf_use [$best getName]
  lappend clock_report [list [[$iterm getInst] getName] [$best getName] [expr { double($best_distance) / $dbu }]]
}
utl::info FLW 1111 "ECO: [llength $clock_pins] clock sinks on [dict size $leaf_use] leaves of the clk tree"

# ============================================================================
# Reset: the nearest net of the clk reset's buffer tree
# ============================================================================
set reset_nets {}
set queue [list [named_net clk_reset]]
while { [llength $queue] > 0 } {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  lappend reset_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
          lappend queue [$out getNet]
        }
      }
    }
  }
}
foreach iterm $reset_pins {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  foreach net $reset_nets {
    lassign [driver_point $net] net_x net_y
    set distance [expr { abs($net_x - $x) + abs($net_y - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect $best
  utl::info FLW 1112 "ECO: reset of [[$iterm getInst] getName] from [$best getName]"
}

# ============================================================================
# Scan: each new register after the nearest register of a clk chain
# ============================================================================
# A chain takes new registers while it stays within FLOW_ECO_CHAIN_LIMIT
# flops. A register goes in ahead of the successor of its chain neighbour,
# so hold buffers already on that scan path now feed it. Its scan input has
# a buffer of its own where the successor stood, so that the old net keeps
# its route and the repair works on new wires only.
set scan_buffer [master $::env(FLOW_ECO_TAP_BUFFER)]
set scan_count 0
set scan_successors {}
set chains [dict create]
set chain_clock [dict create]
set chain_ports [dict create]
set handle [open $::env(FLOW_ECO_CHAINS) r]
while { [gets $handle line] >= 0 } {
  if { [string match "#*" $line] } {
    continue
  }
  if { [lindex $line 0] == "chain" } {
    lassign $line - chain clock length scan_in scan_out
    dict set chain_clock $chain $clock
    dict set chain_ports $chain [list $scan_in $scan_out]
    dict set chains $chain {}
  } else {
    lassign [regexp -inline {^(\d+) (\d+) (.*)$} $line] - chain position name
    dict lappend chains $chain $name
  }
}
close $handle

set candidates {}
dict for { chain members } $chains {
  if { [dict get $chain_clock $chain] != "clk" } {
    continue
  }
  foreach name $members {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      utl::error FLW 1117 "ECO: chain $chain member $name not found"
    }
    lassign [$inst getLocation] x y
    lappend candidates [list $chain $name $x $y]
  }
}

set limit $::env(FLOW_ECO_CHAIN_LIMIT)
set after [dict create]
set enable_groups [dict create]
foreach flop [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } $new_flops] {
  lassign [$flop getLocation] x y
  set best ""
  foreach candidate $candidates {
    lassign $candidate chain name member_x member_y
    if { [llength [dict get $chains $chain]] >= $limit } {
      continue
    }
    set distance [expr { abs($member_x - $x) + abs($member_y - $y) }]
    if { $best == "" || $distance < [lindex $best 0] } {
      set best [list $distance $chain $name]
    }
  }
  lassign $best distance chain name
  set members [dict get $chains $chain]
  set position [lsearch -exact $members $name]
  while { $position + 1 < [llength $members] &&
          ![dict exists $start_insts [lindex $members [expr { $position + 1 }]]] } {
    incr position
  }
  set previous [$block findInst [lindex $members $position]]
  if { $position + 1 < [llength $members] } {
    set next_pin [[$block findInst [lindex $members [expr { $position + 1 }]]] findITerm SI]
  } else {
    set next_pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  }
  set scan_net [$next_pin getNet]
  set buffer [odb::dbInst_create $block $scan_buffer "eco_ecc_log_scan_buffer_[incr scan_count]"]
  set buffer_net [odb::dbNet_create $block "eco_ecc_log_scan_net_$scan_count"]
  [$buffer findITerm A] connect $scan_net
  [$buffer findITerm Y] connect $buffer_net
  [$flop findITerm SI] connect $buffer_net
  lassign [[$next_pin getInst] getLocation] successor_x successor_y
  $buffer setLocation $successor_x $successor_y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
  set neighbour [$block findInst $name]
  set enable_net [pin_net $neighbour SE]
  if { ![dict exists $enable_groups [$enable_net getName]] } {
    dict set enable_groups [$enable_net getName] [list $enable_net $neighbour {}]
  }
  lassign [dict get $enable_groups [$enable_net getName]] net neighbour flops
  dict set enable_groups [$enable_net getName] [list $net $neighbour [linsert $flops end $flop]]
  set out_net [[$flop findITerm QN] getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "eco_ecc_log_scan_[$flop getId]"]
    [$flop findITerm QN] connect $out_net
  }
  $next_pin disconnect
  $next_pin connect $out_net
  lappend scan_successors [$next_pin getInst]
  dict set chains $chain [linsert $members [expr { $position + 1 }] [$flop getName]]
  dict lappend after $chain [$flop getName]
}

# The new registers' scan enables hang on one buffer for each release 1.0
# scan-enable net, placed beside the chain neighbour on that net, so that
# the held start net gains one load and repair can work on the new branch.
set enable_count 0
dict for { name group } $enable_groups {
  lassign $group net neighbour flops
  set buffer [odb::dbInst_create $block $scan_buffer "eco_ecc_log_enable_buffer_[incr enable_count]"]
  set buffer_net [odb::dbNet_create $block "eco_ecc_log_enable_net_$enable_count"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  foreach flop $flops {
    [$flop findITerm SE] connect $buffer_net
  }
  lassign [$neighbour getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $buffer
}
utl::info FLW 1119 "ECO: $enable_count scan-enable buffers for [llength $new_flops] registers"

set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $handle "# chain clock length scan_in scan_out"
puts $handle "# then one line a flop: chain position instance"
dict for { chain members } [lsort -stride 2 -integer -index 0 $chains] {
  lassign [dict get $chain_ports $chain] scan_in scan_out
  puts $handle "chain $chain [dict get $chain_clock $chain] [llength $members] $scan_in $scan_out"
  set position 0
  foreach name $members {
    puts $handle "$chain $position $name"
    incr position
  }
}
close $handle
dict for { chain names } $after {
  utl::info FLW 1118 "ECO: chain $chain takes [llength $names] new registers, [llength [dict get $chains $chain]] flops"
}

# ============================================================================
# Legal sites: gaps between placed cells, fill counted as free
# ============================================================================
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}

# Row segments by row number; rows are cut around the macros, so one row
# number can hold several segments.
set row_height 0
set row_base ""
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set row_height [[$row getSite] getHeight]
  if { $row_base == "" || $y < $row_base } {
    set row_base $y
  }
}
set segments [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set number [expr { ($y - $row_base) / $row_height }]
  set width [[$row getSite] getWidth]
  dict lappend segments $number [list $x $width [$row getSiteCount] [$row getOrient] $y]
}
proc row_span { box } {
  set first [expr { int(floor(double([$box yMin] - $::row_base) / $::row_height)) }]
  set last [expr { int(ceil(double([$box yMax] - $::row_base) / $::row_height)) - 1 }]
  return [list $first $last]
}

# Each cell of insts takes the nearest span of whole sites within
# FLOW_ECO_SEARCH_ROWS rows of where it stands, widest first. A site is kept
# free beside every placed cell, so that no pin of a start cell loses the
# access points that the router found for it with fill beside it.
proc place_in_gaps { insts } {
  set moving [dict create]
  foreach inst $insts {
    dict set moving [$inst getName] 1
  }

  # Occupied site spans of each segment
  set blocked [dict create]
  foreach inst [$::block getInsts] {
    if { [dict exists $moving [$inst getName]] || [dict exists $::fill_masters [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    lassign [row_span $box] first_row last_row
    for { set number $first_row } { $number <= $last_row } { incr number } {
      if { ![dict exists $::segments $number] } {
        continue
      }
      set index 0
      foreach segment [dict get $::segments $number] {
        lassign $segment x width count orient y
        set first [expr { int(floor(double([$box xMin] - $x) / $width)) }]
        set last [expr { int(ceil(double([$box xMax] - $x) / $width)) }]
        if { $last > 0 && $first < $count } {
          dict lappend blocked "$number $index" [list $first $last]
        }
        incr index
      }
    }
  }

  # Free gaps of each segment, in sites
  set pad $::env(FLOW_ECO_PAD_SITES)
  set gaps [dict create]
  dict for { number list } $::segments {
    set index 0
    foreach segment $list {
      lassign $segment x width count orient y
      set key "$number $index"
      set spans {}
      if { [dict exists $blocked $key] } {
        set spans [lsort -integer -index 0 [dict get $blocked $key]]
      }
      set free {}
      set cursor 0
      foreach span $spans {
        lassign $span first last
        if { $first - $pad > $cursor } {
          lappend free [list $cursor [expr { min($first - $pad, $count) }]]
        }
        set cursor [expr { max($cursor, $last + $pad) }]
      }
      if { $cursor < $count } {
        lappend free [list $cursor $count]
      }
      dict set gaps $key $free
      incr index
    }
  }

  # Nearest gap that fits
  set order {}
  foreach inst $insts {
    lappend order [list [[$inst getMaster] getWidth] $inst]
  }
  set search_rows $::env(FLOW_ECO_SEARCH_ROWS)
  foreach item [lsort -integer -decreasing -index 0 $order] {
    set inst [lindex $item 1]
    set cell_width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] target_x target_y
    set target_row [expr { int(round(double($target_y - $::row_base) / $::row_height)) }]
    set best ""
    for { set number [expr { $target_row - $search_rows }] } { $number <= $target_row + $search_rows } { incr number } {
      if { ![dict exists $::segments $number] } {
        continue
      }
      set index 0
      foreach segment [dict get $::segments $number] {
        lassign $segment x width count orient y
        set sites [expr { int(ceil(double($cell_width) / $width)) }]
        set gap_index 0
        foreach gap [dict get $gaps "$number $index"] {
          lassign $gap first last
          if { $last - $first >= $sites } {
            set site [expr { int(round(double($target_x - $x) / $width)) }]
            set site [expr { max($first, min($site, $last - $sites)) }]
            set cost [expr { abs($x + $site * $width - $target_x) + abs($y - $target_y) }]
            if { $best == "" || $cost < [lindex $best 0] } {
              set best [list $cost "$number $index" $gap_index $site $sites $segment]
            }
          }
          incr gap_index
        }
        incr index
      }
    }
    if { $best == "" } {
      utl::error FLW 1114 "ECO: no free sites near [$inst getName]"
    }
    lassign $best cost key gap_index site sites segment
    lassign $segment x width count orient y
    lassign [lindex [dict get $gaps $key] $gap_index] first last
    set split {}
    if { $site - $pad > $first } {
      lappend split [list $first [expr { $site - $pad }]]
    }
    if { $last > $site + $sites + $pad } {
      lappend split [list [expr { $site + $sites + $pad }] $last]
    }
    dict set gaps $key [lreplace [dict get $gaps $key] $gap_index $gap_index {*}$split]
    $inst setOrient $orient
    $inst setLocation [expr { $x + $site * $width }] $y
    $inst setPlacementStatus PLACED
  }
}

# Fill under the given cells is taken away
set removed_fill {}
proc clear_fill { insts } {
  set spans [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    dict lappend spans [lindex [row_span $box] 0] [list [$box xMin] [$box xMax]]
  }
  foreach inst [$::block getInsts] {
    if { ![dict exists $::fill_masters [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    set number [lindex [row_span $box] 0]
    if { ![dict exists $spans $number] } {
      continue
    }
    foreach span [dict get $spans $number] {
      lassign $span x_min x_max
      if { [$box xMin] < $x_max && [$box xMax] > $x_min } {
        lappend ::removed_fill [$inst getName]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
}

# Start cells are locked, so the legaliser can only confirm the new ones
proc confirm_placement { } {
  set locked {}
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_insts [$inst getName]] && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# ============================================================================
# Timing repair of the change alone
# ============================================================================
# Every start cell and signal net is held (dont_touch), so that sizing and
# buffering act on the change only. Fill and supplies stay free, because
# fill under new cells is taken away.
proc hold_start { value } {
  foreach inst [$::block getInsts] {
    if { [dict exists $::start_insts [$inst getName]] &&
         ![dict exists $::fill_masters [[$inst getMaster] getName]] } {
      $inst setDoNotTouch $value
    }
  }
  foreach net [$::block getNets] {
    if { [dict exists $::start_nets [$net getName]] && ![$net isSpecial] } {
      $net setDoNotTouch $value
    }
  }
}
proc new_cells { } {
  set result {}
  foreach inst [$::block getInsts] {
    if { ![dict exists $::start_insts [$inst getName]] &&
         ![dict exists $::fill_masters [[$inst getMaster] getName]] } {
      lappend result $inst
    }
  }
  return $result
}

set_dont_use $::env(DONT_USE_CELLS)
hold_start 1

# The repair sees the change's own endpoints only. Release 1.0's paths are
# held anyway, and the global route's estimate puts some of them under the
# hold margin (SRAM inputs at -18.7 ps, +5.0 ps at sign-off), which stops
# the hold repair before it reaches the change. These exceptions live in
# this session only.
set held_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![dict exists $start_insts [$inst getName]] || (![$master isSequential] && ![$master isBlock]) } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] == "CLOCK" ||
         [[$iterm getMTerm] getSigType] == "CLOCK" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver != "NULL" && ![dict exists $start_insts [[$driver getInst] getName]] } {
      continue
    }
    lappend held_pins "[string map { \\ "" } [$inst getName]]/[[$iterm getMTerm] getName]"
  }
}
set held_endpoints [get_pins $held_pins]
if { [llength $held_endpoints] != [llength $held_pins] } {
  utl::error FLW 1123 "ECO: [llength $held_pins] held endpoints, [llength $held_endpoints] found"
}
set_false_path -to $held_endpoints
utl::info FLW 1124 "ECO: [llength $held_pins] endpoints of release 1.0 left out of the repair"

# Long new wires are buffered from the first placement
estimate_parasitics -placement
repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -max_wire_length $::env(FLOW_ECO_MAX_WIRE)
set placed [new_cells]
place_in_gaps $placed
clear_fill $placed
confirm_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Placement-estimated wires of the entries' paths from the far stores were
# up to three times shorter than their global and detailed routes, so the
# repair reads the global route. A round places what it added or resized
# and routes it again.
for { set round 1 } { $round <= $::env(FLOW_ECO_REPAIR_ROUNDS) } { incr round } {
  estimate_global_route_parasitics $::env(RESULTS_DIR) $::env(LAYER_PARASITICS_FILE)
  set masters [dict create]
  foreach inst [new_cells] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  # A register that now follows a new one on its chain may take a buffer
  # ahead of its scan input, so it is free during the repair, and its cell
  # must come out unchanged.
  foreach inst $scan_successors {
    $inst setDoNotTouch 0
  }
  repair_design -slew_margin $::env(FLOW_ECO_SLEW_MARGIN) -max_wire_length $::env(FLOW_ECO_MAX_WIRE)
  repair_timing -setup -setup_margin $::env(FLOW_ECO_GRT_SETUP_MARGIN) -repair_tns 100 -skip_pin_swap \
    -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $::env(FLOW_ECO_HOLD_MARGIN) -skip_pin_swap -skip_buffer_removal
  foreach inst $scan_successors {
    $inst setDoNotTouch 1
    if { [[$inst getMaster] getName] != [dict get $start_masters [$inst getName]] } {
      utl::error FLW 1122 "ECO: repair changed the cell of [$inst getName]"
    }
  }

  set changed {}
  foreach inst [new_cells] {
    set name [$inst getName]
    if { ![dict exists $masters $name] || [dict get $masters $name] != [[$inst getMaster] getName] } {
      lappend changed $inst
    }
  }
  utl::info FLW 1121 "ECO: repair round $round added or resized [llength $changed] cells"
  if { [llength $changed] == 0 } {
    break
  }
  global_route -start_incremental
  place_in_gaps $changed
  clear_fill $changed
  confirm_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt
}
estimate_global_route_parasitics $::env(RESULTS_DIR) $::env(LAYER_PARASITICS_FILE)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators
hold_start 0

set new_insts [new_cells]
utl::info FLW 1113 "ECO: [llength $new_insts] new cells after repair"
utl::info FLW 1115 "ECO: [llength $removed_fill] fill cells taken away under new cells"
utl::info FLW 1116 "Placement violations [check_placement -verbose]."
set handle [open $::env(REPORTS_DIR)/eco_removed_fill.txt w]
puts $handle [join [lsort $removed_fill] "\n"]
close $handle
set handle [open $::env(REPORTS_DIR)/eco_new_cells.txt w]
foreach inst $new_insts {
  puts $handle [$inst getName]
}
close $handle

# ============================================================================
# Clock report
# ============================================================================
set handle [open $::env(REPORTS_DIR)/eco_clock_sinks.txt w]
puts $handle "# register leaf distance_um"
foreach item $clock_report {
  puts $handle [join $item " "]
}
close $handle

global_connect

# ============================================================================
# Nets to route again
# ============================================================================
# Nets of every new cell lose their wires; their global routes are set.
# The gaps beside the new cells are filled ahead of routing with filler
# cells only, so that no decap's M1 shapes come next to a start cell's pins.
set touched [dict create]
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 1120 "ECO: [dict size $touched] nets to route again"

filler_placement -prefix ECO_FILL_ $::env(FLOW_ECO_FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/6_0_ecc_log_placed.odb
