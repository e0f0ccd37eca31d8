# FRAME ALIGNMENT (RELEASE 1.5)
# Release 1.4's sources with the patches eco/align_*.patch, and a metal-only ECO on release 1.4's
# routed database that builds the change from its spare cells, in a build folder of its own
ALIGN_DIR ?= build/align
ALIGN_SRC := $(ALIGN_DIR)/src
ALIGN_PATCHES := $(sort $(wildcard eco/align_*.patch))
ALIGN_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("align/design.json"))["files"]))')

.PHONY: align-sources
align-sources: $(ALIGN_SRC)/applied

# The copy is made afresh whenever release 1.4's sources or a patch of release 1.5 change in content
$(ALIGN_DIR)/stamps/sources.hash: $(FAST_SRC)/applied FORCE
	$(call stamp,$(ALIGN_PATCHES) $(FAST_DIR)/stamps/sources.hash $(FAST_PATCHES),)

# The case vectors are written again by the patched model, because the rule changes some of them and
# adds the cases of the new rule
$(ALIGN_SRC)/applied: $(ALIGN_DIR)/stamps/sources.hash
	rm -rf $(ALIGN_SRC) && mkdir -p $(ALIGN_SRC)
	cd $(FAST_SRC) && cp -r --parents rtl tb model tests $(abspath $(ALIGN_SRC))/
	for patch in $(ALIGN_PATCHES); do \
	  patch -d $(ALIGN_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(ALIGN_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(ALIGN_DIR))/cases.log
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# Only the reference of the equivalence check; the layout is release 1.4's, changed in metal
.PHONY: align-synth
align-synth: $(ALIGN_DIR)/synth/kde_engine.v

$(ALIGN_DIR)/stamps/synth.hash: $(ALIGN_SRC)/applied FORCE
	$(call stamp,$(ALIGN_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(FAST_SDC_FILES),$(SMOOTH_WIDTH))

$(ALIGN_DIR)/synth/kde_engine.v: $(ALIGN_DIR)/stamps/synth.hash
	rm -rf $(ALIGN_DIR)/synth && mkdir -p $(ALIGN_DIR)/synth
	/usr/bin/time -f "synth %e s" $(SYNTH) $(SYNTH_SCRIPT) flat $(ALIGN_DIR)/synth $(FAST_SDC_FUNC) $(SMOOTH_WIDTH) $(ALIGN_RTL) \
	  > $(ALIGN_DIR)/synth.log 2>&1 || { tail -20 $(ALIGN_DIR)/synth.log; exit 1; }
	tail -1 $(ALIGN_DIR)/synth.log

# ECO STAGE ON RELEASE 1.4'S ROUTED DATABASE
# The finish stage then checks the chains against release 1.4's record and writes the netlist, DEF
# and GDS of the ECO layout.
ALIGN_LAYOUT := $(ALIGN_DIR)/layout
ALIGN_ENV := FLOW_OUT=$(ALIGN_LAYOUT) SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=spares/settings.tcl

.PHONY: align-layout align-final align-reference
align-layout: $(ALIGN_LAYOUT)/eco.odb
align-final: $(ALIGN_LAYOUT)/final/kde_engine.gds $(ALIGN_LAYOUT)/netlist_reference.v
align-reference: $(ALIGN_LAYOUT)/netlist_reference.v

$(ALIGN_DIR)/stamps/layout.hash: $(SPARES_FLOW)/eco.odb FORCE
	$(call stamp,$(SPARES_FLOW)/eco.odb $(SPARES_FLOW)/scan_chains.json align/eco.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

# The stage starts from an empty folder, so the finish stage always runs after it
$(ALIGN_LAYOUT)/eco.odb: $(ALIGN_DIR)/stamps/layout.hash
	rm -rf $(ALIGN_LAYOUT) $(ALIGN_DIR)/stamps/final.hash && mkdir -p $(ALIGN_LAYOUT)
	cp $(SPARES_FLOW)/scan_chains.json $(ALIGN_LAYOUT)/
	$(ALIGN_ENV) START_DB=$(SPARES_FLOW)/eco.odb /usr/bin/time -f "align eco %e s" $(PNR) align/eco.tcl \
	  > $(ALIGN_DIR)/layout.log 2>&1 || { tail -20 $(ALIGN_DIR)/layout.log; exit 1; }
	tail -1 $(ALIGN_DIR)/layout.log

$(ALIGN_DIR)/stamps/final.hash: $(ALIGN_LAYOUT)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/back_stream.py flow/back_check_chains.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(ALIGN_LAYOUT)/final/kde_engine.gds: $(ALIGN_DIR)/stamps/final.hash
	$(ALIGN_ENV) /usr/bin/time -f "align final %e s" $(PNR) flow/finish.tcl > $(ALIGN_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ALIGN_DIR)/finish.log; exit 1; }
	tail -1 $(ALIGN_DIR)/finish.log

# The reference of the equivalence check: the synthesized patched RTL with release 1.4's unused spares
$(ALIGN_LAYOUT)/netlist_reference.v: $(ALIGN_DIR)/synth/kde_engine.v $(SPARES_FLOW)/netlist_spares.v $(ALIGN_LAYOUT)/eco.odb align/reference.py
	python3 align/reference.py --synth $(ALIGN_DIR)/synth/kde_engine.v --spares $(SPARES_FLOW)/netlist_spares.v \
	  --used $(ALIGN_LAYOUT)/align_spares.txt --out $@

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.5
# Release 1.4's own checks on the ECO layout, with the four-state check of the patched RTL, the spare
# check on the ECO's list of used spares, and the gate-level simulation of the new cases
ALIGN_CHECKS_DIR := $(ALIGN_DIR)/checks
ALIGN_KIT_CELLS := $(ALIGN_CHECKS_DIR)/cells/kit_cells.v
ALIGN_CHECK_VARS = FINAL_DEF=$(ALIGN_LAYOUT)/final/kde_engine.def FINAL_DB=$(ALIGN_LAYOUT)/eco.odb \
                   FINAL_NETLIST=$(ALIGN_LAYOUT)/final/kde_engine.v SCAN_CHAINS=$(ALIGN_LAYOUT)/scan_chains.json \
                   CHECKS_DIR=$(ALIGN_CHECKS_DIR) CHECK_RTL='$(ALIGN_RTL)' CHECK_SDC_FUNC=$(FAST_SDC_FUNC) \
                   CHECK_MODELS='$(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(ALIGN_KIT_CELLS)' \
                   OWN_CHECKS='$(OWN_CHECKS) hold-buffer-limit sram-lead-floor align-spare-check align-gatesim align-mutants'

.PHONY: align-own-checks align-own-checks-fail
align-own-checks: align-sources
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(ALIGN_KIT_CELLS) CHECKS_DIR=$(ALIGN_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(ALIGN_CHECK_VARS)

align-own-checks-fail: align-sources
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(ALIGN_KIT_CELLS) CHECKS_DIR=$(ALIGN_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-fail $(ALIGN_CHECK_VARS)

include align/check.mk

# GATE-LEVEL SIMULATION OF THE NEW CASES
# The patched bench runs the cases of the new rule on the ECO's final netlist in the four-state
# simulator, and must fail on release 1.4's own netlist, which keeps the old rule
ALIGN_GATESIM_DIR := $(ALIGN_CHECKS_DIR)/gatesim
ALIGN_GATESIM_MODELS := $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(ALIGN_KIT_CELLS)
ALIGN_GATESIM_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("align/design.json"))["bench"]["files"]))')
ALIGN_GATESIM_TESTS := +test=align_workload +test=align_inside +test=align_enable +test=align_twice +test=align_reset
ALIGN_GATESIM_ARGS := +case_dir=$(ALIGN_SRC)/tests/cases +period_ns=0.909

# $(1) netlist, $(2) folder
define align_gatesim
	@mkdir -p $(2)
	@for file in $(1) $(ALIGN_GATESIM_BENCH) $(ALIGN_GATESIM_MODELS); do \
	  test -e $$file || { echo "gate-level simulation: $$file is missing"; exit 1; }; \
	done
	@failed=0; for test in $(ALIGN_GATESIM_TESTS); do \
	  log=$(2)/$$(echo $$test | sed 's/+//g; s/=/_/g').log; \
	  /usr/bin/time -f "simulation %e s" $(SIM4) --timescale 1ns/1ps --top kde_engine_tb $(SIM4_THREADS) \
	    $(ALIGN_GATESIM_MODELS) $(1) $(ALIGN_GATESIM_BENCH) $$test $(ALIGN_GATESIM_ARGS) > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | grep -v '^simulation ' | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "GATESIM PASS $$test $$(grep '^simulation ' $$log)"; \
	  else \
	    echo "GATESIM FAIL $$test: $$(grep -m 1 'BENCH FAIL\|Error' $$log)"; failed=1; \
	  fi; \
	done; exit $$failed
endef

.PHONY: align-gatesim align-gatesim-fails
align-gatesim: $(ALIGN_SRC)/applied $(ALIGN_KIT_CELLS)
	$(call align_gatesim,$(ALIGN_LAYOUT)/final/kde_engine.v,$(ALIGN_GATESIM_DIR))

align-gatesim-fails: FAIL_DIR := $(ALIGN_GATESIM_DIR)/fail
align-gatesim-fails: $(ALIGN_SRC)/applied $(ALIGN_KIT_CELLS)
	$(call expect_failure,$@,$(FAIL_DIR)/release_1_4.log,GATESIM FAIL,$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) \
	  align-gatesim-netlist ALIGN_GATESIM_NETLIST=$(SPARES_FLOW)/final/kde_engine.v ALIGN_GATESIM_OUT=$(FAIL_DIR))

.PHONY: align-gatesim-netlist
align-gatesim-netlist:
	$(call align_gatesim,$(ALIGN_GATESIM_NETLIST),$(ALIGN_GATESIM_OUT))

# MUTANTS OF THE NEW LOGIC
# The sign-off draw holds no mutant of the frame-alignment logic, so each change of align/mutants.txt
# is built into the bench on its own and must fail the markers run, which ends with every case of the
# new rule
ALIGN_MUTANTS_DIR := $(ALIGN_CHECKS_DIR)/mutants
ALIGN_MUTANT_RUNS := markers
ALIGN_MUTANTS = python3 scripts/align_mutants.py --target $(ALIGN_SRC)/rtl/kde_frame_ctrl.sv --rtl $(ALIGN_RTL) \
  --models $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(LP_GATING_MODELS) --bench $(ALIGN_GATESIM_BENCH) \
  --runs $(foreach run,$(ALIGN_MUTANT_RUNS),'+test=$(run) +case_dir=$(ALIGN_SRC)/tests/cases') --jobs 3

.PHONY: align-mutants align-mutants-fails
align-mutants: $(ALIGN_SRC)/applied $(LP_GATING_MODELS)
	$(ALIGN_MUTANTS) --table align/mutants.txt --out $(ALIGN_MUTANTS_DIR)

# A change that leaves the line as it is must survive
align-mutants-fails: FAIL_DIR := $(ALIGN_MUTANTS_DIR)/fail
align-mutants-fails: $(ALIGN_SRC)/applied $(LP_GATING_MODELS)
	@mkdir -p $(FAIL_DIR)
	echo "unchanged :: assign acc_start     = acc_first | first_pending; :: assign acc_start     = acc_first | first_pending;" \
	  > $(FAIL_DIR)/unchanged.txt
	$(call expect_failure,$@,$(FAIL_DIR)/unchanged.log,MUTANT SURVIVED unchanged,$(ALIGN_MUTANTS) --table $(FAIL_DIR)/unchanged.txt \
	  --out $(FAIL_DIR)/run)

# HAND-OFF VIEWS OF RELEASE 1.5
# The release's view targets on the ECO layout, with release 1.3's constraints. With RELEASE at 1.5,
# the default, make handoff and handoff-fails come here.
.PHONY: align-handoff align-handoff-fails
align-handoff: $(ALIGN_LAYOUT)/final/kde_engine.gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff FLOW_DIR=$(ALIGN_LAYOUT) HANDOFF_SUBMAKE=1 SDC_FUNC=$(FAST_SDC_FUNC) \
	  SDC_FILES='$(FAST_SDC_FILES)' -o $(ALIGN_LAYOUT)/eco.odb -o $(ALIGN_LAYOUT)/final/kde_engine.gds

align-handoff-fails: align-handoff
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-fails FLOW_DIR=$(ALIGN_LAYOUT) HANDOFF_SUBMAKE=1 SDC_FUNC=$(FAST_SDC_FUNC) \
	  SDC_FILES='$(FAST_SDC_FILES)' -o $(ALIGN_LAYOUT)/eco.odb -o $(ALIGN_LAYOUT)/final/kde_engine.gds

ifeq ($(RELEASE)-$(HANDOFF_DIR),1.5-)
.PHONY: handoff handoff-fails
handoff: align-handoff
handoff-fails: align-handoff-fails
endif

# ABSTRACT AGAINST RELEASE 1.4
# Release 1.5 drops in for release 1.4 only with the same size and pins
.PHONY: align-abstract-compare
align-abstract-compare:
	python3 scripts/compare_abstracts.py $(SPARES_FLOW)/handoff/kde_engine.lef $(ALIGN_LAYOUT)/handoff/kde_engine.lef

# REFERENCE MODEL OF RELEASE 1.5
# The patched model's tests, and a second writing of its case vectors, which must equal the first
# byte for byte. The cases that the rule leaves alone must equal the committed ones.
ALIGN_NEW_CASES := merged restart merged_workload inside_256 inside_2 inside_1 twice reconfig reconfig_next
.PHONY: align-model-test
align-model-test: align-sources
	rm -rf $(ALIGN_DIR)/model_check && mkdir -p $(ALIGN_DIR)/model_check
	cd $(ALIGN_SRC)/model && timeout 900 $(PYTHON) -m unittest test_kde_model
	cp -r $(ALIGN_SRC)/model $(ALIGN_DIR)/model_check/
	cd $(ALIGN_DIR)/model_check && $(PYTHON) model/gen_cases.py > cases.log
	diff -r $(ALIGN_SRC)/tests/cases $(ALIGN_DIR)/model_check/tests/cases
	diff -r -x 'markers.*' -x README.rst $(foreach case,$(ALIGN_NEW_CASES),-x '$(case).*') tests/cases $(ALIGN_SRC)/tests/cases

# CHECKS OF RELEASE 1.5 IN CI
# The patched RTL's function groups and model; release 1.4's flow through placement and its checks
# stay in CI, because release 1.5 changes that layout in metal alone
.PHONY: signoff-function-align align-ci
signoff-function-align: align-sources
	signoff run signoff/kde_engine_align.toml --only lock,design,bench,mutants,coverage --out $(ALIGN_DIR)/function

align-ci: signoff-function-align align-model-test

# LAYOUT PICTURE FOR THE RUN RECORD
# runs/align_layout.png is generated by this target from release 1.5's final layout, with the spare
# cells in red and the used ones in yellow
.PHONY: align-picture
align-picture: $(ALIGN_LAYOUT)/final/kde_engine.gds
	python3 scripts/spare_picture.py --def $(ALIGN_LAYOUT)/final/kde_engine.def --lef $(CHECK_LEFS) \
	  --used $(ALIGN_LAYOUT)/align_spares.txt --out runs/align_layout.png
