# ============================================================================
# config_backend.mk  ORFS settings from clock tree to final
# ============================================================================

# SDC_FILE is unset by the time the stage hooks run, so the post-tree hook
# finds the constraints under a name of its own.
export FLOW_SDC_FILE         := $(SDC_FILE)

# Inputs that the sign-off modes hold by case analysis, and the flow SDC
# leaves free. Stage reports give slack with them held low as well.
export FLOW_TEST_PORTS       ?= scan_mode scan_en

# ============================================================================
# Clock tree
# ============================================================================
# Timing repair after the tree runs in the post-tree hook, once the SDC has
# been read again with propagated clocks.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# The SRAM clock gates are sized for the 25 fF of the SRAM clock pin: the
# wrapper's ICGx1 gives 235 ps of slew at SS, and sign-off allows 60 ps at
# TT. Holding 60 ps at the slowest corner leaves TT well inside that.
export FLOW_SRAM_GATE_CELLS   = ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L \
                                ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L
export FLOW_SRAM_CLOCK_SLEW   = 60
export FLOW_SRAM_LEAF_RADIUS  = 30

# Port registers are held within 30 ps of their clock's mean arrival after
# the tree, which leaves 15 ps of the sign-off window (5% of 909 ps) to
# routing and repair.
export FLOW_PORT_PATTERNS    ?= chain_* cg_* hs_* ring_*
export FLOW_PORT_SKEW_WINDOW  = 30

# Hold is repaired 10 ps past zero after the tree and global routing, for
# the routed clock and the extraction still to come
export FLOW_HOLD_MARGIN       = 10

# ============================================================================
# Global route
# ============================================================================
export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/scripts/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/scripts/post_global_route.tcl

# Slew repair after global routing and in the ECO aims 20% under the limit
export FLOW_SLEW_MARGIN       = 20

# With the kit's 0.25 on every layer, the router filled M2 and M3 (31% and
# 37%, M2 at 100% over much of the south band and M3 between the SRAMs)
# and left M5 to M7 at 11%, 20% and 1%. M2 also carries the cell pin
# access, so it keeps half its tracks, and longer routes go up. M7 already
# loses a third of its tracks to the reservation. With these, M2 demand fell
# by a quarter, M4 to M6 took it up, and nothing overflowed.
export FLOW_GRT_LAYER_ADJUSTMENT ?= M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.1 M7 0.1

# ============================================================================
# Detailed route and fill
# ============================================================================
export PRE_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/scripts/detail_route.tcl

# ============================================================================
# Final
# ============================================================================
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/scripts/final.tcl
export POST_FINAL_REPORT_TCL  = $(FLOW_DIR)/scripts/final_checks.tcl

# ============================================================================
# ECO and hand-off views
# ============================================================================
# Flow corners against the kit's corner names, which sign-off and the views
# use. The typical corner serves the views only.
export FLOW_SIGNOFF_CORNERS   = slow SS typical TT fast FF
export FLOW_SIGNOFF_PARASITICS ?= $(BUILD_DIR)/signoff/sisteron_lbist/parasitics
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FLOW_ECO_SETUP_MARGIN  = 5
export FLOW_ECO_HOLD_MARGIN   = 5
export FLOW_ECO_SLEW_BUFFER   = BUFx4_ASAP7_75t_L
