# ENABLE RULE (RELEASES 2.0 TO 2.2)
# Release 1.5's sources with the patches in reconfig/: the frame sequencer still takes pairs while
# CTRL.enable is 0 and holds the next start pair, with the reference model and the testbench to
# match. Releases 2.0, 2.1 and 2.2 are built from this copy.
RECONFIG_DIR ?= build/reconfig
RECONFIG_SRC := $(RECONFIG_DIR)/src
RECONFIG_PATCHES := reconfig/rtl.patch $(wildcard reconfig/model.patch reconfig/tb.patch)
RECONFIG_RTL = $(patsubst $(ALIGN_SRC)/%,$(RECONFIG_SRC)/%,$(ALIGN_RTL))

.PHONY: reconfig-sources
reconfig-sources: $(RECONFIG_SRC)/applied

# The copy is made afresh whenever release 1.5's sources or a patch change in content, and the case
# vectors are written again by the patched model
$(RECONFIG_DIR)/stamps/sources.hash: $(ALIGN_SRC)/applied FORCE
	$(call stamp,$(RECONFIG_PATCHES) $(ALIGN_DIR)/stamps/sources.hash $(ALIGN_PATCHES),)

$(RECONFIG_SRC)/applied: $(RECONFIG_DIR)/stamps/sources.hash
	rm -rf $(RECONFIG_SRC) && mkdir -p $(RECONFIG_SRC)
	cd $(ALIGN_SRC) && cp -r --parents rtl tb model tests $(abspath $(RECONFIG_SRC))/
	for patch in $(RECONFIG_PATCHES); do \
	  patch -d $(RECONFIG_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	cd $(RECONFIG_SRC) && $(PYTHON) model/gen_cases.py > $(abspath $(RECONFIG_DIR))/cases.log
	touch $@

# REFERENCE MODEL
# The patched model's tests, and a second writing of its case vectors, which must equal the first
# byte for byte. The cases that the rule leaves alone must equal release 1.5's.
.PHONY: reconfig-model-test
reconfig-model-test: reconfig-sources
	rm -rf $(RECONFIG_DIR)/model_check && mkdir -p $(RECONFIG_DIR)/model_check
	cd $(RECONFIG_SRC)/model && timeout 900 $(PYTHON) -m unittest test_kde_model
	cp -r $(RECONFIG_SRC)/model $(RECONFIG_DIR)/model_check/
	cd $(RECONFIG_DIR)/model_check && $(PYTHON) model/gen_cases.py > cases.log
	diff -r $(RECONFIG_SRC)/tests/cases $(RECONFIG_DIR)/model_check/tests/cases
	diff -r -x 'held_*' -x README.rst $(ALIGN_SRC)/tests/cases $(RECONFIG_SRC)/tests/cases

# THE ENABLE TEST ON RELEASE 1.5'S FRAME SEQUENCER
# The patched testbench's enable run, with release 1.5's kde_frame_ctrl in place of the patched one,
# must fail: there the engine never becomes idle once a frame closed by count waits for the rest of
# its source frame.
RECONFIG_FAIL_DIR := $(RECONFIG_DIR)/fail
RECONFIG_FAIL_RTL = $(patsubst $(RECONFIG_SRC)/rtl/kde_frame_ctrl.sv,$(ALIGN_SRC)/rtl/kde_frame_ctrl.sv,$(RECONFIG_RTL))

.PHONY: reconfig-test-fails
reconfig-test-fails: FAIL_DIR := $(RECONFIG_FAIL_DIR)
reconfig-test-fails: reconfig-sources $(LP_GATING_MODELS)
	rm -rf $(RECONFIG_FAIL_DIR) && mkdir -p $(RECONFIG_FAIL_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 4 --top-module kde_engine_tb \
	  -Mdir $(RECONFIG_FAIL_DIR)/obj -o kde_engine_tb $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(LP_GATING_MODELS) \
	  $(RECONFIG_FAIL_RTL) $(RECONFIG_SRC)/tb/kde_engine_tb.sv > $(RECONFIG_FAIL_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(RECONFIG_FAIL_DIR)/build.log; exit 1; }
	$(call expect_failure,$@,$(RECONFIG_FAIL_DIR)/enable.log,BENCH FAIL .*held_count: STATUS.idle not set,timeout 300 \
	  $(RECONFIG_FAIL_DIR)/obj/kde_engine_tb +test=enable +case_dir=$(RECONFIG_SRC)/tests/cases +period_ns=1 2>&1 \
	  | awk '!/^- / { print; last = $$0 } END { exit last != "BENCH PASS" }')
