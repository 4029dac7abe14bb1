# ============================================================================
# backend.mk  Clock tree, routing, final, ECO and hand-off views
# ============================================================================

BACKEND_DONT_USE = DONT_USE_CELLS='$(call setup_value,FLOW_DONT_USE_CELLS)'
ECO_RESULTS      = $(patsubst %/base,%/eco,$(RESULTS))
VIEWS_DIR        = $(BUILD_DIR)/views
VIEW_NAME       ?= sisteron_lbist
VIEW_VARIANT    ?= ecc_log
VIEW_RESULTS     = $(patsubst %/base,%/$(VIEW_VARIANT),$(RESULTS))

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
# Every view of release 1.1 comes from the database after the ECC_LOG ECO
# (VIEW_VARIANT=eco gives release 1.0's), one OpenROAD session a task: each corner writes its SPEF, raw timing model and port timing without
# the outside drivers, and times the ports again as sign-off does, in a
# session of each (with several corners loaded, a model takes the slow
# corner's figures at the fast one too); each mode writes its SDC, and func
# also the abstract and the netlists. liberty_patch.py writes a max and a min
# model of each corner from its raw model and port timing, and
# abstract_cover.py covers the abstract. check-views reads them all.
VIEW_SCRIPTS = flow/scripts/views.tcl flow/scripts/liberty_patch.py flow/scripts/abstract_cover.py \
               constraints/func.sdc constraints/shift.sdc constraints/common.sdc
TECH_LEF     = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
views: $(VIEWS_DIR)/$(VIEW_NAME).lef

$(VIEWS_DIR)/$(VIEW_NAME).lef: $(VIEW_RESULTS)/6_final.gds $(VIEW_SCRIPTS)
	rm -rf $(VIEWS_DIR) && mkdir -p $(VIEWS_DIR)
	for corner in slow typical fast; do for drivers in 0 1; do \
	  $(ORFS) run FLOW_VARIANT=$(VIEW_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$${corner}_$$drivers CORNERS=$$corner FLOW_VIEW_TASK=timing \
	    FLOW_VIEW_DRIVERS=$$drivers FLOW_VIEW_SDC_DIR=$(CURDIR)/constraints FLOW_VIEWS_DIR=$(VIEWS_DIR) \
	    $(BACKEND_DONT_USE) || exit 1; \
	done; done
	for task in func shift; do \
	  $(ORFS) run FLOW_VARIANT=$(VIEW_VARIANT) RUN_SCRIPT=$(CURDIR)/flow/scripts/views.tcl \
	    RUN_LOG_NAME_STEM=7_views_$$task CORNERS=slow FLOW_VIEW_TASK=$$task FLOW_VIEW_SDC_DIR=$(CURDIR)/constraints \
	    FLOW_VIEWS_DIR=$(VIEWS_DIR) $(BACKEND_DONT_USE) || exit 1; \
	done
	for corner in SS TT FF; do \
	  python3 flow/scripts/liberty_patch.py $(VIEWS_DIR)/$(VIEW_NAME)_$${corner}_raw.lib \
	    $(VIEWS_DIR)/$(VIEW_NAME)_$${corner}_ports.tsv --lef $(VIEWS_DIR)/$(VIEW_NAME)_raw.lef \
	    --out-dir $(VIEWS_DIR) || exit 1; \
	done
	python3 flow/scripts/abstract_cover.py $(VIEWS_DIR)/$(VIEW_NAME)_raw.lef $(TECH_LEF) \
	  $(VIEWS_DIR)/$(VIEW_NAME)_channels.txt $(VIEWS_DIR)/$(VIEW_NAME).lef
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(VIEW_NAME).gds
	ls -l $(VIEWS_DIR)

# The views against the sign-off run of the same database (make signoff)
VIEWS_SIGNOFF ?= $(BUILD_DIR)/signoff/$(if $(filter eco,$(VIEW_VARIANT)),sisteron_lbist,sisteron_lbist_ecc_log)/timing
.PHONY: check-views check-views-cases
check-views: $(VIEWS_DIR)/$(VIEW_NAME).lef
	PYTHON_EXE=$(PYTHON_EXE) python3 scripts/check_views.py $(VIEWS_DIR) $(VIEWS_SIGNOFF)

# Each bad case, one edited view, must fail the check in its own section and
# with its own finding
check-views-cases: $(VIEWS_DIR)/$(VIEW_NAME).lef
	@rm -rf $(BUILD_DIR)/views_cases && mkdir -p $(BUILD_DIR)/views_cases
	@passed=0; failed=0; \
	while read case section words; do \
	  bad=$(BUILD_DIR)/views_cases/$$case; \
	  python3 tests/cases/checks/views_bad.py $(VIEWS_DIR) $$bad $$case || { echo "cannot build $$case"; exit 1; }; \
	  if PYTHON_EXE=$(PYTHON_EXE) python3 scripts/check_views.py $$bad $(VIEWS_SIGNOFF) > $$bad.check 2>&1; \
	  then echo "not caught: $$case"; failed=$$((failed + 1)); \
	  elif ! grep "^  FAIL $$section:" $$bad.check | grep -qF -- "$$words"; \
	  then echo "caught elsewhere: $$case (no '$$words' in $$section)"; failed=$$((failed + 1)); \
	  else echo "caught: $$case ($$(grep "^  FAIL $$section:" $$bad.check | grep -m1 -F -- "$$words" | sed 's/^ *FAIL //'))"; \
	    passed=$$((passed + 1)); fi; \
	done < <(python3 tests/cases/checks/views_bad.py --list); \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ============================================================================
# Sign-off
# ============================================================================
signoff-run:
	signoff run signoff/sisteron_lbist.toml
