# ============================================================================
# eco_route_changed.tcl  Changed nets routed around the held start wiring
# ============================================================================
# Sourced by eco_route.tcl with FLOW_ECO_ROUTE_METHOD=changed at commit
# 0760f80, with the placed database read. The build no longer uses it.

# The detailed router's incremental mode on the placed database stopped
# with DRT-1231 and moved start wires (FIXED ones too), so the changed nets
# are routed in a scratch session of their own. It reads the placed DEF
# (reading the .odb there crashed), holds every other signal net as special
# wiring that the router can only avoid, and its wires are copied back.
set work $::env(RESULTS_DIR)/eco_route
file delete -force $work
file mkdir $work
write_def $work/placed.def

proc run_python { script log args } {
  set command [list $::env(OPENROAD_EXE) -no_splash -python -exit $::eco_scripts/$script {*}$args]
  if { [catch { exec {*}$command >& $log } message] } {
    utl::error FLW 1132 "ECO: $script stopped ([lindex [split $message \n] 0]), see $log"
  }
}
proc count_lines { path pattern } {
  set count 0
  set handle [open $path r]
  while { [gets $handle line] >= 0 } {
    if { [regexp $pattern $line] } {
      incr count
    }
  }
  close $handle
  return $count
}

# ============================================================================
# Nets to route
# ============================================================================
# Changed nets, and held nets whose wires lie within a layer's spacing of a
# new cell's pins or obstructions. FLOW_ECO_SPACING_MARGIN takes the limit
# past the end-of-line rules of M1 and M2 (31 nm).
set nets $::env(REPORTS_DIR)/eco_route_nets.txt
run_python route_release.py $::env(LOG_DIR)/6_0_ecc_log_route_release.log \
  --odb $placed --new-cells $::env(REPORTS_DIR)/eco_new_cells.txt \
  --margin $::env(FLOW_ECO_SPACING_MARGIN) --out $nets
puts [exec tail -1 $::env(LOG_DIR)/6_0_ecc_log_route_release.log]

# ============================================================================
# Routing rounds
# ============================================================================
# A held net that a remaining marker names is released into the next round.
set lefs [list --lef $::env(TECH_LEF) --lef $::env(SC_LEF)]
foreach lef [expr { [info exists ::env(ADDITIONAL_LEFS)] ? $::env(ADDITIONAL_LEFS) : {} }] {
  lappend lefs --lef $lef
}
set markers -1
for { set round 1 } { $round <= $::env(FLOW_ECO_ROUTE_ROUNDS) } { incr round } {
  set start [clock seconds]
  set drc $::env(REPORTS_DIR)/eco_route_round_$round.rpt
  set named $::env(REPORTS_DIR)/eco_route_round_${round}_named.txt
  set routed $work/round_$round.odb
  run_python route_round.py $::env(LOG_DIR)/6_0_ecc_log_route_round_$round.log \
    --def $work/placed.def {*}$lefs --route $nets --odb $routed --drc $drc --named $named \
    --threads $::env(NUM_CORES) --iterations $::env(FLOW_ECO_ROUTE_ITERATIONS) \
    --signal-layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    --clock-layers $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_CLK_ROUTING_LAYER) \
    --adjustment $::env(FLOW_GRT_LAYER_ADJUSTMENT)
  set markers [count_lines $drc {^\s*violation type:}]
  set route_count [count_lines $nets {^[^#]}]

  set released 0
  set handle [open $named r]
  set output [open $nets a]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^([^#]\S*) (.*)$} $line -> name types] } {
      puts $output "$name marker round $round $types"
      incr released
    }
  }
  close $output
  close $handle

  set minutes [expr { ([clock seconds] - $start) / 60.0 }]
  utl::info FLW 1133 [format "ECO: round %d routed %d nets in %.1f min, %d markers left, %d held nets named" \
    $round $route_count $minutes $markers $released]
  if { $markers == 0 } {
    break
  }
  if { $released == 0 } {
    utl::error FLW 1134 "ECO: the $markers markers of round $round name no held net, see $drc"
  }
  file delete $routed
}
if { $markers != 0 } {
  utl::error FLW 1135 "ECO: $markers markers left after $::env(FLOW_ECO_ROUTE_ROUNDS) routing rounds, see $drc"
}
file copy -force $drc $::env(REPORTS_DIR)/5_route_drc.rpt

# ============================================================================
# Routed wires into the placed database
# ============================================================================
run_python route_copy.py $::env(LOG_DIR)/6_0_ecc_log_route_copy.log \
  --placed $placed --routed $routed --route $nets --out $::env(RESULTS_DIR)/6_1_fill.odb \
  --report $::env(REPORTS_DIR)/eco_route_copy.txt
puts [exec tail -1 $::env(LOG_DIR)/6_0_ecc_log_route_copy.log]
