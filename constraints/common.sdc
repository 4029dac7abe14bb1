# ============================================================================
# common.sdc  clocks, port budgets and crossings of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram Liberty is typical only, so the macros take twice the derate
set fakeram [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $fakeram
set_timing_derate -late  1.10 -cell_delay $fakeram

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set on_clk  [at_mean_arrival clk]
set on_ring [at_mean_arrival ring_clk]

# Chains
set chain_in  [get_ports {chain_so[*]}]
set chain_out [get_ports {chain_si[*] chain_se}]
set_input_delay  {*}$on_clk -max $chain_budget $chain_in
set_input_delay  {*}$on_clk -min 0             $chain_in
set_output_delay {*}$on_clk -max $chain_budget $chain_out
set_output_delay {*}$on_clk -min 0             $chain_out

# Clock-gate enables
set cg_out [get_ports {cg_en[*]}]
set_output_delay {*}$on_clk -max $cg_budget $cg_out
set_output_delay {*}$on_clk -min 0          $cg_out

# Handshake
set hs_in  [get_ports {hs_req_valid hs_quiesce_ready hs_done_ready}]
set hs_out [get_ports {hs_req_ready hs_quiesce_valid hs_done_valid hs_done_status[*]}]
set_input_delay  {*}$on_clk -max $hs_budget $hs_in
set_input_delay  {*}$on_clk -min 0          $hs_in
set_output_delay {*}$on_clk -max $hs_budget $hs_out
set_output_delay {*}$on_clk -min 0          $hs_out

# Ring
set ring_in  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$on_ring -max $ring_budget $ring_in
set_input_delay  {*}$on_ring -min 0            $ring_in
set_output_delay {*}$on_ring -max $ring_budget $ring_out
set_output_delay {*}$on_ring -min 0            $ring_out

# Block scan, half the period of each chain's clock. The ring_clk flops (about
# 600) fill the last two chains of 400 at most.
set ring_chains   {30 31}
set clk_scan_in   {}
set clk_scan_out  {}
set ring_scan_in  {}
set ring_scan_out {}
for {set chain 0} {$chain < 32} {incr chain} {
    set domain [expr {$chain in $ring_chains ? "ring" : "clk"}]
    lappend ${domain}_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend ${domain}_scan_out [get_ports "scan_out\[$chain\]"]
}
set clk_scan_in [concat $clk_scan_in [get_ports {scan_mode scan_en}]]

set clk_half  [expr {$clk_period / 2.0}]
set ring_half [expr {$ring_clk_period / 2.0}]
set_input_delay  {*}$on_clk  -max $clk_half  $clk_scan_in
set_input_delay  {*}$on_clk  -min 0          $clk_scan_in
set_output_delay {*}$on_clk  -max $clk_half  $clk_scan_out
set_output_delay {*}$on_clk  -min 0          $clk_scan_out
set_input_delay  {*}$on_ring -max $ring_half $ring_scan_in
set_input_delay  {*}$on_ring -min 0          $ring_scan_in
set_output_delay {*}$on_ring -max $ring_half $ring_scan_out
set_output_delay {*}$on_ring -min 0          $ring_scan_out

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# rst_n and ring_rst_n assert asynchronously and release through
# lbist_reset_sync, so they carry no input delay. Each is bounded to one period
# of its own clock instead, which brings the release to the synchroniser flops
# within a cycle and the assertion to the reset-gated outputs within the cycle
# less their output budget. ring_rst_n falls under the ring port budget by its
# name, but a port that only set_max_delay times is held to no budget.
set_max_delay -ignore_clock_latency $clk_period      -from [get_ports rst_n]
set_max_delay -ignore_clock_latency $ring_clk_period -from [get_ports ring_rst_n]
# Hold has no meaning for an input with no clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------
set crossing_bound [expr {min($clk_period, $ring_clk_period)}]

# clk and ring_clk are asynchronous. Every path between them ends in an
# lbist_sync first stage, or carries queue entries or response data that are
# held until a synchronised Gray pointer qualifies them. One period of the
# faster clock bounds them, which keeps the data ahead of its qualifier.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk]      -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold is not checked between asynchronous clocks
set_false_path -hold -from [get_clocks clk]      -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
