# FRAME-COUNT ECO (RELEASE 1.1)
# Release 1.0 is built from rtl/, tb/, model/, constraints/ and flow/ as they stand. The ECO's
# changes to the RTL, the reference model and the testbench are patches in eco/, applied here to a
# copy of the frozen sources. The ECO stage then works on the routed database of release 1.0.
ifndef SYNTH_SCRIPT
include tools/tools.mk
endif

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
# The patches of release 1.5 (eco/align_*.patch) apply on release 1.4's sources, in align/align.mk
ECO_PATCHES := $(filter-out eco/align_%,$(sort $(wildcard eco/*.patch)))
ECO_FROZEN_SOURCES := $(shell git ls-files rtl tb model tests 2>/dev/null || find rtl tb model tests -type f)
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

# The copy is made afresh whenever a patch or a frozen source changes in content
$(ECO_DIR)/stamps/sources.hash: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_FROZEN_SOURCES),)

$(ECO_SRC)/applied: $(ECO_DIR)/stamps/sources.hash
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r --parents $(ECO_FROZEN_SOURCES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS OF THE PATCHED RTL
# The flat netlist is the reference of the ECO's equivalence; the netlist by unit gives the cells of
# the new unit, which the ECO stage adds to the routed database of release 1.0.
.PHONY: eco-synth eco-units
eco-synth: $(ECO_DIR)/synth/kde_engine.v
eco-units: $(ECO_DIR)/units/kde_engine_units.v

$(ECO_DIR)/stamps/synth.hash: $(ECO_SRC)/applied FORCE
	$(call stamp,$(ECO_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(SDC_FILES),$(SMOOTH_WIDTH))

$(ECO_DIR)/synth/kde_engine.v: $(ECO_DIR)/stamps/synth.hash
	rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	$(SYNTH) $(SYNTH_SCRIPT) flat $(ECO_DIR)/synth $(SDC_FUNC) $(SMOOTH_WIDTH) $(ECO_RTL) \
	  > $(ECO_DIR)/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth.log; exit 1; }
	tail -1 $(ECO_DIR)/synth.log

$(ECO_DIR)/units/kde_engine_units.v: $(ECO_DIR)/stamps/synth.hash
	rm -rf $(ECO_DIR)/units && mkdir -p $(ECO_DIR)/units
	$(SYNTH) $(SYNTH_SCRIPT) units $(ECO_DIR)/units $(SDC_FUNC) $(SMOOTH_WIDTH) $(ECO_RTL) \
	  > $(ECO_DIR)/units.log 2>&1 || { tail -20 $(ECO_DIR)/units.log; exit 1; }
	cat $(ECO_DIR)/units/cells_by_unit.tsv

# ECO STAGE ON THE ROUTED DATABASE OF RELEASE 1.0
# The stage reads the released database and chain record and writes its own, with the new unit's
# cells placed, stitched, repaired and routed. The finish stage of the flow then writes the netlist,
# DEF and GDS of the ECO layout.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_ENV := FLOW_OUT=$(ECO_LAYOUT) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT)
ECO_SCRIPTS := eco/frames_eco.tcl eco/settings.tcl flow/back_session.tcl flow/back_scan.tcl flow/back_check_chains.tcl \
               flow/settings.tcl flow/settings_back.tcl flow/checks.tcl

.PHONY: eco-layout eco-final
eco-layout: $(ECO_LAYOUT)/eco.odb
eco-final: $(ECO_LAYOUT)/final/kde_engine.gds

$(ECO_LAYOUT)/unit_cells.tcl: $(ECO_DIR)/units/kde_engine_units.v eco/frames_cells.py
	@mkdir -p $(dir $@)
	python3 eco/frames_cells.py $< --unit kde_frames --prefix u_regs.u_frames. --out $@

$(ECO_DIR)/stamps/layout.hash: $(FLOW_DIR)/eco.odb $(ECO_LAYOUT)/unit_cells.tcl FORCE
	$(call stamp,$(FLOW_DIR)/eco.odb $(FLOW_DIR)/scan_chains.json $(ECO_LAYOUT)/unit_cells.tcl $(ECO_SCRIPTS) $(SDC_FILES) tools/tools.mk,$(ECO_HOLD_OPTIONS))

$(ECO_LAYOUT)/eco.odb: $(ECO_DIR)/stamps/layout.hash
	$(ECO_ENV) START_DB=$(FLOW_DIR)/eco.odb START_CHAINS=$(FLOW_DIR)/scan_chains.json UNIT_CELLS=$(ECO_LAYOUT)/unit_cells.tcl \
	  ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)' /usr/bin/time -f "frames eco %e s" \
	  $(PNR) eco/frames_eco.tcl > $(ECO_DIR)/layout.log 2>&1 || { tail -20 $(ECO_DIR)/layout.log; exit 1; }
	tail -1 $(ECO_DIR)/layout.log

$(ECO_DIR)/stamps/final.hash: $(ECO_LAYOUT)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/back_stream.py flow/back_check_chains.tcl $(BACK_SCRIPTS) $(SDC_FILES) tools/tools.mk,)

$(ECO_LAYOUT)/final/kde_engine.gds: $(ECO_DIR)/stamps/final.hash
	$(ECO_ENV) /usr/bin/time -f "frames final %e s" $(PNR) flow/finish.tcl > $(ECO_DIR)/finish.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/finish.log; exit 1; }
	tail -1 $(ECO_DIR)/finish.log

# OWN CHECKS ON THE ECO LAYOUT
# The same checks as on release 1.0, pointed at the ECO's database, netlist, chains and RTL
ECO_CHECK_VARS = FINAL_DEF=$(ECO_LAYOUT)/final/kde_engine.def FINAL_DB=$(ECO_LAYOUT)/eco.odb \
                 FINAL_NETLIST=$(ECO_LAYOUT)/final/kde_engine.v SCAN_CHAINS=$(ECO_LAYOUT)/scan_chains.json \
                 CHECKS_DIR=$(ECO_DIR)/checks CHECK_RTL='$(ECO_RTL)'

.PHONY: eco-own-checks eco-own-checks-fail
eco-own-checks:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(ECO_CHECK_VARS)

eco-own-checks-fail:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-fail $(ECO_CHECK_VARS)

# HAND-OFF VIEWS OF RELEASE 1.1
# The release's view targets, pointed at the ECO layout. The ECO's database and GDS are taken as
# they stand, so that this call never starts the release flow in the ECO's folder; make eco-final
# builds them first. With RELEASE=1.1, make handoff and handoff-fails come here.
.PHONY: eco-handoff eco-handoff-fails
eco-handoff: $(ECO_LAYOUT)/final/kde_engine.gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff FLOW_DIR=$(ECO_LAYOUT) HANDOFF_SUBMAKE=1 \
	  -o $(ECO_LAYOUT)/eco.odb -o $(ECO_LAYOUT)/final/kde_engine.gds

eco-handoff-fails: eco-handoff
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-fails FLOW_DIR=$(ECO_LAYOUT) HANDOFF_SUBMAKE=1 \
	  -o $(ECO_LAYOUT)/eco.odb -o $(ECO_LAYOUT)/final/kde_engine.gds

ifeq ($(RELEASE)-$(HANDOFF_DIR),1.1-)
.PHONY: handoff handoff-fails
handoff: eco-handoff
handoff-fails: eco-handoff-fails
endif

# REFERENCE MODEL OF RELEASE 1.1
# The patched model's tests, and its case vectors, which must equal the committed ones
.PHONY: eco-model-test
eco-model-test: eco-sources
	cd $(ECO_SRC)/model && timeout 600 $(PYTHON) -m unittest test_kde_model
	cd $(ECO_SRC) && $(PYTHON) model/gen_cases.py
	diff -r tests/cases $(ECO_SRC)/tests/cases

# PICTURES OF THE ECO LAYOUT FOR THE RUN RECORD
# runs/eco_layout.png and runs/eco_cells.png are generated by this target from the ECO layout,
# with the added cells highlighted and the wires left out
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT)/final/kde_engine.gds
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(ECO_LAYOUT) PICTURE_RESOLUTION=0.2 PICTURE_OUT=runs/eco_layout.png \
	  PICTURE_CLOSE=runs/eco_cells.png openroad -gui eco/picture.tcl > $(ECO_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/picture.log; exit 1; }
	grep '^ECO cells' $(ECO_DIR)/picture.log

# NETLIST DIFFERENCE AGAINST RELEASE 1.0
.PHONY: eco-diff
eco-diff: $(ECO_LAYOUT)/final/kde_engine.gds
	python3 eco/netlist_diff.py $(FINAL_NETLIST) $(ECO_LAYOUT)/final/kde_engine.v | tee $(ECO_DIR)/netlist_diff.txt
