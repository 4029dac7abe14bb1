# ============================================================================
# func.sdc  functional mode at 1.1 GHz core clock
# ============================================================================

# ----------------------------------------------------------------------------
# Periods and port budgets (ps)
# ----------------------------------------------------------------------------
set clk_period       909
set ring_clk_period  5000

set chain_budget     320
set cg_budget        410
set hs_budget        450
set ring_budget      2500

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Block scan is off in functional operation, so only functional paths are timed
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
