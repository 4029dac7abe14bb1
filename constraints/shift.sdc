# ============================================================================
# shift.sdc  block scan shift mode at 100 MHz
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and port budgets (ps)
# ----------------------------------------------------------------------------
set clk_period       10000
set ring_clk_period  10000

# Half of the shift period is left to the tester at every port
set chain_budget     5000
set cg_budget        5000
set hs_budget        5000
set ring_budget      5000

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift holds test mode and the shift enable, so every scan flop takes
# its scan input and the chains are timed
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
