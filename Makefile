# ============================================================================
# Makefile  Build targets for sisteron_lbist
# ============================================================================

SHELL        := /bin/bash
PYTHON_EXE   ?= python3
FLOW_HOME    ?= /opt/orfs/flow
BUILD_DIR    := $(CURDIR)/build
SETUP_DIR    := $(BUILD_DIR)/setup
SETUP_MK     := $(SETUP_DIR)/flow_setup.mk
FLOW_WORK    := $(BUILD_DIR)/flow
RESULTS      := $(FLOW_WORK)/results/asap7/sisteron_lbist/base
REPORTS      := $(FLOW_WORK)/reports/asap7/sisteron_lbist/base
DESIGN_JSON  ?= $(CURDIR)/design.json

.PHONY: all setup synth floorplan place flow-step cellcount check-floorplan check-floorplan-cases \
        flow-picture flow-clean

all: place

# ============================================================================
# Flow set-up
# ============================================================================
setup: $(SETUP_MK)

$(SETUP_MK): flow/setup/generate_setup.py
	python3 flow/setup/generate_setup.py --out $(SETUP_DIR) --flow-home $(FLOW_HOME)

# ============================================================================
# Flow stages (ORFS with the project's hooks)
# ============================================================================
# The platform overwrites DONT_USE_CELLS, so the generated lists are given on
# the command line. Synthesis gets the stricter one.
setup_value   = $(shell sed -n 's/^export $(1) *= *//p' $(SETUP_MK))
ORFS          = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                DESIGN_JSON=$(DESIGN_JSON)
RTL_FILES     = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOORPLAN_HOOKS = flow/scripts/outline.tcl flow/scripts/floorplan.tcl flow/scripts/scan_swap.tcl \
                  flow/scripts/macro_place.tcl flow/scripts/tapcell.tcl flow/scripts/pdn.tcl flow/scripts/pdn_check.tcl \
                  flow/scripts/flow_util.tcl
PLACE_HOOKS   = flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl flow/scripts/flow_util.tcl

synth: $(RESULTS)/1_synth.odb

SDC_FILE     ?= $(CURDIR)/constraints/flow.sdc
SDC_FILES     = $(SDC_FILE) $(wildcard $(dir $(SDC_FILE))common.sdc)

# Settings of later stages only rerun from the floorplan on.
$(RESULTS)/1_synth.odb: $(SETUP_MK) $(RTL_FILES) $(DESIGN_JSON) $(SDC_FILES)
	$(ORFS) clean_synth
	$(ORFS) synth DONT_USE_CELLS='$(call setup_value,FLOW_SYNTH_DONT_USE_CELLS)'

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_HOOKS) flow/config.mk
	$(ORFS) do-floorplan DONT_USE_CELLS='$(call setup_value,FLOW_DONT_USE_CELLS)'

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_HOOKS) flow/config.mk
	$(ORFS) do-place DONT_USE_CELLS='$(call setup_value,FLOW_DONT_USE_CELLS)'

# One ORFS step again from the database of the step before it, for example
# make flow-step STEP=3_5_place_dp
flow-step:
	$(ORFS) do-$(STEP) DONT_USE_CELLS='$(call setup_value,FLOW_DONT_USE_CELLS)'

# ============================================================================
# Flow reports and checks
# ============================================================================
cellcount: $(RESULTS)/1_synth.odb
	ODB=$(RESULTS)/1_synth.odb OUT=$(FLOW_WORK)/CELLCOUNT.txt openroad -no_init -exit -threads 8 \
	  flow/scripts/cell_count.tcl 2>&1 | tail -20

check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
	  --input-odb $(RESULTS)/3_2_place_iop.odb --setup $(SETUP_MK) --config flow/config.mk \
	  --chains $(REPORTS)/scan_chains.txt

PLATFORM_DIR  = $(FLOW_HOME)/platforms/asap7
PICTURE_ODB  ?= $(RESULTS)/3_place.odb
PICTURE_NAME ?= sisteron_lbist_placed
flow-picture: $(PICTURE_ODB)
	echo 'read_db $(PICTURE_ODB); write_def $(BUILD_DIR)/$(PICTURE_NAME).def' > $(BUILD_DIR)/write_def.tcl
	openroad -no_init -exit $(BUILD_DIR)/write_def.tcl > /dev/null
	$(PYTHON_EXE) flow/scripts/picture.py $(BUILD_DIR)/$(PICTURE_NAME).def $(BUILD_DIR)/$(PICTURE_NAME).png \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  $(PLATFORM_DIR)/lef/fakeram_256x64.lef

flow-clean:
	rm -rf $(FLOW_WORK) $(SETUP_DIR)

# Each bad case must make the floorplan check fail: edits of the placed
# database, and flow settings with a signal layer too many.
FLOORPLAN_CASES = $(wildcard tests/cases/checks/floorplan_*.tcl)
check-floorplan-cases: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD_DIR)/floorplan_cases
	@passed=0; failed=0; \
	for case in $(FLOORPLAN_CASES); do \
	  bad=$(BUILD_DIR)/floorplan_cases/$$(basename $$case .tcl).odb; \
	  IN=$(RESULTS)/3_place.odb OUT=$$bad openroad -no_init -exit $$case > $$bad.log 2>&1 || { echo "cannot build $$bad"; exit 1; }; \
	  if python3 scripts/check_floorplan.py --odb $$bad --input-odb $(RESULTS)/3_2_place_iop.odb \
	       --setup $(SETUP_MK) --config flow/config.mk --chains $(REPORTS)/scan_chains.txt > $$bad.check 2>&1; \
	  then echo "not caught: $$case"; failed=$$((failed + 1)); \
	  else echo "caught: $$case ($$(grep -m1 '  FAIL' $$bad.check | sed 's/^ *FAIL //'))"; passed=$$((passed + 1)); fi; \
	done; \
	if python3 scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb --input-odb $(RESULTS)/3_2_place_iop.odb \
	     --setup tests/cases/checks/floorplan_setup_m8.mk --config flow/config.mk \
	     --chains $(REPORTS)/scan_chains.txt > $(BUILD_DIR)/floorplan_cases/setup_m8.check 2>&1; \
	then echo "not caught: floorplan_setup_m8.mk"; failed=$$((failed + 1)); \
	else echo "caught: floorplan_setup_m8.mk"; passed=$$((passed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# ============================================================================
# Back end: clock tree, routing, final, ECO and views
# ============================================================================
include flow/backend.mk
include eco/ecc_log/ecc_log.mk

# ============================================================================
# Reference model and generated cases
# ============================================================================
.PHONY: model-check cases sources place-checks place-checks-cases early ci

model-check:
	python3 model/test_model.py
	python3 model/make_cases.py --check

cases:
	python3 model/make_cases.py

# ============================================================================
# Sign-off of the sources: lock, design, bench, coverage and mutants
# ============================================================================
SIGNOFF_CONFIG = signoff/sisteron_lbist.toml
SIGNOFF_CORES ?= 6

sources:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/sources

# ============================================================================
# Flow checks on the placed design, as CI runs them
# ============================================================================
# Unconstrained endpoints, names that match nothing, illegal macros and
# unconnected supplies, on the globally placed database
PLACE_CHECK_SDC  ?= $(SDC_FILE)
PLACE_CHECK_STEM ?= 3_3_place_checks
PLACE_CHECK_LOG  ?= $(FLOW_WORK)/place_checks.log
place-checks: $(RESULTS)/3_place.odb flow/scripts/place_checks.tcl scripts/place_checks.py
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_checks.tcl RUN_LOG_NAME_STEM=$(PLACE_CHECK_STEM) \
	  PLACE_CHECK_SDC=$(PLACE_CHECK_SDC) DONT_USE_CELLS='$(call setup_value,FLOW_DONT_USE_CELLS)' \
	  > $(PLACE_CHECK_LOG) 2>&1 || { tail -20 $(PLACE_CHECK_LOG); exit 1; }
	python3 scripts/place_checks.py $(PLACE_CHECK_LOG)

# The place check must fail on constraints that name a missing port
place-checks-cases: $(RESULTS)/3_place.odb
	if $(MAKE) --no-print-directory place-checks PLACE_CHECK_STEM=3_3_place_checks_bad \
	     PLACE_CHECK_LOG=$(FLOW_WORK)/place_checks_bad_run.log \
	     PLACE_CHECK_SDC=$(CURDIR)/tests/cases/checks/place_bad_name.sdc > $(FLOW_WORK)/place_checks_bad.log 2>&1; \
	then echo "not caught: place_bad_name.sdc"; exit 1; \
	else echo "caught: place_bad_name.sdc ($$(grep -m1 '  FAIL' $(FLOW_WORK)/place_checks_bad.log | sed 's/^ *FAIL //'))"; fi

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/early

# ============================================================================
# Continuous integration (the README's test command)
# ============================================================================
# The sources and the flow are independent: make -j2 ci runs them side by side.
ci: model-check sources ecc-sources ecc-unit four-state-rtl place-checks place-checks-cases check-floorplan check-floorplan-cases early

# The four-state reset run on the RTL of release 1.0 and on the ECO's patched
# copy: the bench runs two-state, so only this run sees a register that
# reset leaves unknown. Its bad case, a top whose status and ring valid have
# no reset, must fail.
.PHONY: four-state-rtl
four-state-rtl: $(ECC_STAMP)
	scripts/four_state_reset.sh
	DESIGN_JSON=$(ECC_JSON) scripts/four_state_reset.sh
	@if scripts/four_state_reset.sh tests/cases/checks/four_state_unreset.v > $(BUILD_DIR)/four_state_case.log 2>&1; \
	then echo "not caught: four_state_unreset.v"; exit 1; fi; \
	errors=$$(sed -n 's/^FIGURE four_state_reset_errors_netlist \([1-9][0-9]*\)$$/\1/p' $(BUILD_DIR)/four_state_case.log); \
	if [ -z "$$errors" ]; then tail -5 $(BUILD_DIR)/four_state_case.log; echo "four_state_unreset.v did not run"; exit 1; fi; \
	echo "caught: four_state_unreset.v ($$errors samples unknown or wrong)"

# ============================================================================
# Whole sign-off: every stage to GDS, the signoff command and own scripts
# ============================================================================
.PHONY: signoff own-checks

FINAL_ODB     ?= $(ECO_RESULTS)/6_final.odb
FINAL_NETLIST ?= $(ECO_RESULTS)/6_final.v
OWN_CHAINS    ?= $(REPORTS)/scan_chains.txt
OWN_PLACE_ODB ?= $(RESULTS)/3_place.odb
OWN_DESIGN_JSON ?= $(DESIGN_JSON)

# Release 1.0 is built first. Its sign-off run goes on beside the ECC_LOG
# ECO, whose router takes the other threads, and its own checks beside the
# ECO's sign-off run. Every step runs even when one before it fails, and the
# target fails if any did. SIGNOFF_ARGS=--record renews runs/signoff.csv.
SIGNOFF_ARGS ?=
ECC_SIGNOFF_CORES ?= $(SIGNOFF_CORES)
signoff: eco
	@status=0; mkdir -p $(BUILD_DIR)/logs; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) > $(BUILD_DIR)/logs/signoff_base.log 2>&1 & base=$$!; \
	$(MAKE) --no-print-directory ecc-eco ecc-synth || status=1; \
	wait $$base || status=1; cat $(BUILD_DIR)/logs/signoff_base.log; \
	$(MAKE) --no-print-directory own-checks OWN_VIEWS=0 > $(BUILD_DIR)/logs/own_checks_base.log 2>&1 & own=$$!; \
	signoff run $(ECC_CONFIG) -j $(ECC_SIGNOFF_CORES) $(SIGNOFF_ARGS) || status=1; \
	wait $$own || status=1; cat $(BUILD_DIR)/logs/own_checks_base.log; \
	$(MAKE) --no-print-directory ecc-own-checks || status=1; \
	exit $$status

# Each script runs even when one before it fails, and the target fails if any did.
# The floorplan check gives the utilisation at global placement input, the pin
# sides, the macros and the M7 reservation of the build. The views step builds
# the hand-off views, reads them against the sign-off run's tables and shows
# the view check failing on each bad case. The slack correlation times the
# last global route of the database against its sign-off run.
OWN_VIEWS ?= 1
OWN_SLACK ?= 1
OWN_SLACK_ARGS ?=
own-checks:
	@failed=""; \
	run() { echo "=== $$1"; shift; "$$@" || failed="$$failed $$name"; }; \
	name=four_state_rtl;     run "$$name" env DESIGN_JSON=$(OWN_DESIGN_JSON) scripts/four_state_reset.sh; \
	name=four_state_netlist; run "$$name" scripts/four_state_reset.sh $(FINAL_NETLIST); \
	name=scan_shift;         run "$$name" python3 scripts/scan_shift_sim.py $(FINAL_ODB) --chains $(OWN_CHAINS); \
	name=slvt_share;         run "$$name" python3 scripts/slvt_share.py $(FINAL_ODB); \
	name=rc_correlation;     run "$$name" env ODB=$(FINAL_ODB) LAYER_RC=$(SETUP_DIR)/layer_rc.tcl \
	                           openroad -no_init -exit -threads 4 scripts/rc_correlation.tcl; \
	if [ "$(OWN_SLACK)" = 1 ]; then \
	name=slack_correlation;  run "$$name" python3 scripts/slack_correlation.py $(OWN_SLACK_ARGS); fi; \
	name=port_clock;         run "$$name" env ODB=$(FINAL_ODB) openroad -no_init -exit -threads 4 scripts/port_clock_report.tcl; \
	name=floorplan;          run "$$name" python3 scripts/check_floorplan.py --odb $(OWN_PLACE_ODB) \
	                           --input-odb $(RESULTS)/3_2_place_iop.odb --setup $(SETUP_MK) --config flow/config.mk \
	                           --chains $(OWN_CHAINS); \
	if [ "$(OWN_VIEWS)" = 1 ]; then \
	name=views;              run "$$name" $(MAKE) --no-print-directory check-views check-views-cases; fi; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed"
