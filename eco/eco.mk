# FRAME-COUNT ECO (RELEASE 1.1)
# Release 1.0 is built from rtl/, tb/, model/, constraints/ and flow/ as they stand. The ECO's
# changes to the RTL, the reference model and the testbench are patches in eco/, applied here to a
# copy of the frozen sources. The ECO stage then works on the routed database of release 1.0.
ifndef SYNTH_SCRIPT
include tools/tools.mk
endif

ECO_DIR ?= build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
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
