# ============================================================================
# ecc_log.mk  Release 1.1: ECC_LOG as an ECO on release 1.0
# ============================================================================

ECC_DIR        = $(BUILD_DIR)/ecc_log
ECC_SRC        = $(ECC_DIR)/src
ECC_JSON       = $(ECC_SRC)/design.json
ECC_RESULTS    = $(patsubst %/base,%/ecc_log,$(RESULTS))
ECC_REPORTS    = $(patsubst %/base,%/ecc_log,$(REPORTS))
ECC_PATCHES    = $(sort $(wildcard eco/ecc_log/*.patch))
ECC_CONFIG     = signoff/sisteron_lbist_ecc_log.toml

.PHONY: ecc-source ecc-synth ecc-delta ecc-eco ecc-sources ecc-unit ecc-own-checks

# ============================================================================
# Patched copy of the sources
# ============================================================================
# The copy is rebuilt beside the old one and only files whose content
# changed are replaced, so that later stages see dates that follow content.
ECC_STAMP      = $(ECC_DIR)/src.stamp
ecc-source: $(ECC_STAMP)

$(ECC_STAMP): $(RTL_FILES) $(wildcard tb/*.sv) design.json $(ECC_PATCHES) eco/ecc_log/source.py
	rm -rf $(ECC_DIR)/src.new && mkdir -p $(ECC_DIR)/src.new $(ECC_SRC)
	cp -r rtl tb design.json $(ECC_DIR)/src.new/
	for patch in $(ECC_PATCHES); do patch -s -p1 -d $(ECC_DIR)/src.new < $$patch || exit 1; done
	python3 eco/ecc_log/source.py $(ECC_DIR)/src.new $(ECC_SRC)
	rsync -rc --delete $(ECC_DIR)/src.new/ $(ECC_SRC)/
	rm -rf $(ECC_DIR)/src.new
	touch $@

# Content of the synthesis inputs, rewritten only when it changes
.PHONY: ecc-force
$(ECC_DIR)/synth.sum: $(ECC_STAMP) ecc-force
	cat $(ECC_JSON) $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECC_JSON)) \
	  | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

# ============================================================================
# Synthesis of the patched RTL, for the equivalence of the ECO netlist
# ============================================================================
ecc-synth: $(ECC_RESULTS)/1_2_yosys.v

$(ECC_RESULTS)/1_2_yosys.v: $(ECC_DIR)/synth.sum $(SETUP_MK) $(SDC_FILES)
	$(ORFS) FLOW_VARIANT=ecc_log DESIGN_JSON=$(ECC_JSON) clean_synth
	$(ORFS) FLOW_VARIANT=ecc_log DESIGN_JSON=$(ECC_JSON) synth \
	  DONT_USE_CELLS='$(call setup_value,FLOW_SYNTH_DONT_USE_CELLS)'

# ============================================================================
# The added logic alone, mapped by Yosys
# ============================================================================
ECC_LIB_DIR    = $(ECC_DIR)/lib
ECC_LIB_NAMES  = AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 \
                 SIMPLE_LVT_SS_nldm_211120 SEQ_LVT_SS_nldm_220123
ecc-delta: $(ECC_DIR)/delta.json

$(ECC_DIR)/delta.json: $(ECC_DIR)/synth.sum eco/ecc_log/eco_wrapper.sv eco/ecc_log/delta_synth.tcl
	rm -rf $(ECC_LIB_DIR) && mkdir -p $(ECC_LIB_DIR)
	for name in $(ECC_LIB_NAMES); do \
	  file=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$$name.lib; \
	  if [ -f $$file.gz ]; then zcat $$file.gz > $(ECC_LIB_DIR)/$$name.lib; else cp $$file $(ECC_LIB_DIR)/$$name.lib; fi \
	    || exit 1; \
	done
	ECO_LIBS="$(addprefix $(ECC_LIB_DIR)/,$(addsuffix .lib,$(ECC_LIB_NAMES)))" \
	ECO_DONT_USE='$(call setup_value,FLOW_SYNTH_DONT_USE_CELLS)' \
	ECO_SOURCES="$(ECC_SRC)/rtl/lbist_ecc_log.sv $(CURDIR)/eco/ecc_log/eco_wrapper.sv" \
	ECO_CLOCK_PS=$$(python3 -c 'import json, sys; print(round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"]) - int(sys.argv[2]))' \
	  design.json $(call setup_value,FLOW_SETUP_MARGIN_SYNTH)) \
	ECO_TIEHI="TIEHIx1_ASAP7_75t_L H" ECO_TIELO="TIELOx1_ASAP7_75t_L L" ECO_OUT=$(ECC_DIR) \
	  yosys -q -l $(ECC_DIR)/delta_synth.log -c eco/ecc_log/delta_synth.tcl
	tail -30 $(ECC_DIR)/delta_stat.txt

# ============================================================================
# The ECO on the signed-off database, then its final report and GDS
# ============================================================================
# Hold of the change is repaired to 20 ps on global-route parasitics, since
# that estimate put a new register's direct scan hop some 10 ps above its
# extracted hold at FF.
ECC_ECO_SETTINGS = FLOW_ECO_TAP_BUFFER=BUFx2_ASAP7_75t_L FLOW_ECO_LEAF_SINKS=4 FLOW_ECO_SEARCH_ROWS=12 FLOW_ECO_PAD_SITES=1 \
                   FLOW_ECO_SLEW_MARGIN=40 FLOW_ECO_MAX_WIRE=120 FLOW_ECO_GRT_SETUP_MARGIN=100 FLOW_ECO_HOLD_MARGIN=20 \
                   FLOW_ECO_REPAIR_ROUNDS=2 \
                   FLOW_ECO_FILL_CELLS='FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL' \
                   FLOW_ECO_CHAIN_LIMIT=300
ecc-eco: $(ECC_RESULTS)/6_final.gds

# The settings, rewritten only when they change
$(ECC_DIR)/eco_settings.txt: ecc-force
	mkdir -p $(ECC_DIR)
	echo "$(ECC_ECO_SETTINGS)" > $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(ECC_RESULTS)/6_0_ecc_log_placed.odb: $(ECO_RESULTS)/6_final.gds $(ECC_DIR)/delta.json eco/ecc_log/eco.tcl \
                                       $(ECC_DIR)/eco_settings.txt
	$(ORFS) run FLOW_VARIANT=ecc_log RUN_SCRIPT=$(CURDIR)/eco/ecc_log/eco.tcl RUN_LOG_NAME_STEM=6_0_ecc_log \
	  FLOW_ECO_SOURCE=$(ECO_RESULTS) FLOW_ECO_DELTA=$(ECC_DIR)/delta.json FLOW_ECO_CHAINS=$(REPORTS)/scan_chains.txt \
	  $(ECC_ECO_SETTINGS) $(BACKEND_DONT_USE)

$(ECC_RESULTS)/6_0_ecc_log_routed.odb: $(ECC_RESULTS)/6_0_ecc_log_placed.odb eco/ecc_log/eco_route.tcl
	$(ORFS) run FLOW_VARIANT=ecc_log RUN_SCRIPT=$(CURDIR)/eco/ecc_log/eco_route.tcl RUN_LOG_NAME_STEM=6_0_ecc_log_route \
	  $(BACKEND_DONT_USE)
	mv $(ECC_RESULTS)/6_1_fill.odb $@

# Paths of the change still under 10 ps at the slow corner on the flow's
# extraction take SLVT cells of the same footprint, with the routing kept.
$(ECC_RESULTS)/6_final.gds: $(ECC_RESULTS)/6_0_ecc_log_routed.odb eco/ecc_log/eco_vt_extract.tcl eco/ecc_log/eco_vt.tcl
	$(ORFS) run FLOW_VARIANT=ecc_log RUN_SCRIPT=$(CURDIR)/eco/ecc_log/eco_vt_extract.tcl \
	  RUN_LOG_NAME_STEM=6_0_ecc_log_vt_extract CORNERS=slow $(BACKEND_DONT_USE)
	$(ORFS) run FLOW_VARIANT=ecc_log RUN_SCRIPT=$(CURDIR)/eco/ecc_log/eco_vt.tcl RUN_LOG_NAME_STEM=6_0_ecc_log_vt \
	  CORNERS=slow FLOW_ECO_VT_MARGIN=10 $(BACKEND_DONT_USE)
	$(ORFS) FLOW_VARIANT=ecc_log do-6_report do-gds $(BACKEND_DONT_USE)

# ============================================================================
# Checks of the ECO
# ============================================================================
# The unit bench drives the entries with events that the block's ports
# cannot produce. The own scripts run on the ECO database, and the views of
# release 1.1 come from it.
ecc-unit: $(ECC_STAMP)
	eco/ecc_log/unit_test.sh $(ECC_SRC) $(ECC_DIR)/unit

ecc-sources: $(ECC_STAMP)
	signoff run $(ECC_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	  --out $(BUILD_DIR)/signoff/ecc_sources

# The ECO's last global route is that of its placement stage, and its
# setup slack is compared with the ECO's own sign-off run.
ECC_SLACK_ARGS = --grt-odb $(ECC_RESULTS)/6_0_ecc_log_placed.odb \
                 --signoff $(BUILD_DIR)/signoff/sisteron_lbist_ecc_log/timing/func/SS/sta.tsv \
                 --work $(BUILD_DIR)/checks/slack_correlation_ecc_log
ecc-own-checks:
	@status=0; \
	$(MAKE) --no-print-directory ecc-unit || status=1; \
	$(MAKE) --no-print-directory ecc-equiv-standin ecc-equiv-standin-case || status=1; \
	IN=$(ECC_RESULTS)/6_final.odb OUT=$(ECC_DIR)/placed_view.odb openroad -no_init -exit \
	  eco/ecc_log/placed_view.tcl > $(ECC_DIR)/placed_view.log 2>&1 || status=1; \
	$(MAKE) --no-print-directory own-checks FINAL_ODB=$(ECC_RESULTS)/6_final.odb \
	  FINAL_NETLIST=$(ECC_RESULTS)/6_final.v OWN_CHAINS=$(ECC_REPORTS)/scan_chains.txt \
	  OWN_PLACE_ODB=$(ECC_DIR)/placed_view.odb OWN_DESIGN_JSON=$(ECC_JSON) \
	  OWN_SLACK_ARGS="$(ECC_SLACK_ARGS)" || status=1; \
	exit $$status

# ============================================================================
# Stand-in proof of the registers that the equivalence check leaves undecided
# ============================================================================
# ECC_STANDIN_LIST names one register a line (the last field of each line);
# by default it holds every register of the four state stores, whose
# SEC-DED cones the sign-off check leaves undecided. The case complements
# one XOR in a listed register's cone and must fail.
ECC_STANDIN_ECO   ?= $(ECC_RESULTS)/6_final.v
ECC_STANDIN_SYNTH ?= $(ECC_RESULTS)/1_2_yosys.v
ECC_STANDIN_DIR   ?= $(ECC_DIR)/equiv_standin
ECC_STANDIN_LIST  ?= $(ECC_STANDIN_DIR)/store_registers.txt
ECC_STANDIN_CASE   = g_store[0].u_state_store.codeword_q[136]

.PHONY: ecc-equiv-standin ecc-equiv-standin-case

$(ECC_STANDIN_DIR)/store_registers.txt: $(ECC_STANDIN_SYNTH)
	mkdir -p $(ECC_STANDIN_DIR)
	sed -n '/^ *DFF[A-Za-z0-9_]* \\g_store\[/{s/^ *DFF[A-Za-z0-9_]* \\\(g_store[^ ]*\)\$$_[A-Z0-9_]*_ .*/\1/p}' $< > $@.new
	test -s $@.new && mv $@.new $@

ecc-equiv-standin: $(ECC_STANDIN_LIST)
	@test -s "$(ECC_STANDIN_LIST)" || { echo "ecc-equiv-standin: ECC_STANDIN_LIST must name the register list"; exit 1; }
	python3 eco/ecc_log/equiv_standin.py --eco $(ECC_STANDIN_ECO) --synth $(ECC_STANDIN_SYNTH) \
	  --list $(ECC_STANDIN_LIST) --work $(ECC_STANDIN_DIR)/run

ecc-equiv-standin-case:
	rm -rf $(ECC_STANDIN_DIR)/case && mkdir -p $(ECC_STANDIN_DIR)/case
	python3 tests/cases/ecc_equiv_flip.py $(ECC_STANDIN_ECO) '$(ECC_STANDIN_CASE)' $(ECC_STANDIN_DIR)/case/6_final.v
	echo '$(ECC_STANDIN_CASE)' > $(ECC_STANDIN_DIR)/case/list.txt
	python3 eco/ecc_log/equiv_standin.py --eco $(ECC_STANDIN_DIR)/case/6_final.v --synth $(ECC_STANDIN_SYNTH) \
	  --list $(ECC_STANDIN_DIR)/case/list.txt --work $(ECC_STANDIN_DIR)/case/run > $(ECC_STANDIN_DIR)/case/result.txt; \
	status=$$?; cat $(ECC_STANDIN_DIR)/case/result.txt; \
	test $$status -ne 0 && awk -v name='$(ECC_STANDIN_CASE)' '$$1 == "FAILED" && $$2 == name { found = 1 } END { exit !found }' \
	  $(ECC_STANDIN_DIR)/case/result.txt
