# ============================================================================
# backend.mk  Clock tree, routing, final, ECO and hand-off views
# ============================================================================

BACKEND_DONT_USE = DONT_USE_CELLS='$(call setup_value,FLOW_DONT_USE_CELLS)'
ECO_RESULTS      = $(patsubst %/base,%/eco,$(RESULTS))
VIEWS_DIR        = $(BUILD_DIR)/views
VIEW_NAME       ?= sisteron_lbist
VIEW_VARIANT    ?= eco
VIEW_RESULTS     = $(patsubst %/base,%/$(VIEW_VARIANT),$(RESULTS))
VIEW_SDC        ?= $(CURDIR)/constraints/func.sdc

# A stage is rebuilt when its own hooks change. The shared procedures and
# the settings are left out, so that a report change does not rebuild the
# tree: 'make flow-step STEP=...' runs any one step again.
CTS_HOOKS        = flow/scripts/cts.tcl flow/scripts/post_cts.tcl
GRT_HOOKS        = flow/scripts/global_route.tcl flow/scripts/post_global_route.tcl
DRT_HOOKS        = flow/scripts/detail_route.tcl
FINAL_HOOKS      = flow/scripts/final.tcl flow/scripts/final_checks.tcl

.PHONY: cts grt route final gds eco views signoff-run

# ============================================================================
# Clock tree and routing
# ============================================================================
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_HOOKS)
	$(ORFS) do-cts $(BACKEND_DONT_USE)

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(GRT_HOOKS)
	$(ORFS) do-5_1_grt $(BACKEND_DONT_USE)

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(DRT_HOOKS)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc $(BACKEND_DONT_USE)

# ============================================================================
# Final database and GDS
# ============================================================================
final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(FINAL_HOOKS)
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report $(BACKEND_DONT_USE)

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds $(BACKEND_DONT_USE)

# ============================================================================
# ECO on the routed database
# ============================================================================
# The ECO writes its database as the filled database of its own flow
# variant, whose final report and GDS then come from the stock steps.
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds flow/scripts/eco.tcl
	$(ORFS) run FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  FLOW_ECO_SOURCE=$(RESULTS) FLOW_ECO_SOURCE_REPORTS=$(REPORTS) $(BACKEND_DONT_USE)
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds $(BACKEND_DONT_USE)

# ============================================================================
# Hand-off views
# ============================================================================
# Each corner's Liberty and SPEF come from an OpenROAD session of its own.
views: $(VIEWS_DIR)/$(VIEW_NAME).lef

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(VIEW_RESULTS)/6_final.gds flow/scripts/views.tcl $(VIEW_SDC)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	shared=1; for corner in slow typical fast; do \
	  $(ORFS) run FLOW_VARIANT=$(VIEW_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner FLOW_VIEW_SHARED=$$shared \
	    FLOW_VIEWS_DIR=$(VIEWS_DIR) FLOW_VIEW_SDC=$(VIEW_SDC) $(BACKEND_DONT_USE) || exit 1; \
	  shared=0; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEW_NAME).gds
	ls -l $(VIEWS_DIR)

# ============================================================================
# Sign-off
# ============================================================================
signoff-run:
	signoff run signoff/sisteron_lbist.toml
