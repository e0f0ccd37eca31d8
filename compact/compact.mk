# COMPACT DERIVATIVE (RELEASE 1.6)
# Release 1.5's patched sources, synthesized at clk_core 1.0 ns and laid out from the floorplan in a
# smaller outline of their own, with release 1.4's spare groups and tree stage, in a build folder of
# its own
COMPACT_DIR ?= build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_STAMPS := $(COMPACT_DIR)/stamps
COMPACT_RTL = $(RECONFIG_RTL)
COMPACT_ENV := FLOW_OUT=$(COMPACT_FLOW) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=compact/settings.tcl
COMPACT_SETTINGS := compact/settings.tcl $(SPARES_SETTINGS)
COMPACT_BACK_SCRIPTS := $(SPARES_BACK_SCRIPTS) compact/settings.tcl compact/tree_hooks.tcl
COMPACT_SDC_FILES := $(SDC_FUNC) constraints/kde_engine.shared.sdc $(SDC_SHIFT)
COMPACT_DIE := 156.762 188.114

# $(1) stage name, $(2) script, $(3) log
define compact_stage
	$(COMPACT_ENV) /usr/bin/time -f "$(1) %e s" $(PNR) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3)
endef

.PHONY: compact-synth compact-units compact-floorplan compact-netlist compact-place compact-stitch compact-cts \
        compact-route compact-eco compact-final
compact-synth: $(COMPACT_FLOW)/synth/kde_engine.v
compact-units: $(COMPACT_DIR)/units/unit_area.tsv
compact-floorplan: $(COMPACT_FLOW)/floorplan.odb
compact-netlist: $(COMPACT_FLOW)/netlist_spares.v
compact-place: $(COMPACT_FLOW)/placed.def
compact-stitch: $(COMPACT_FLOW)/stitched.odb
compact-cts: $(COMPACT_FLOW)/cts.odb
compact-route: $(COMPACT_FLOW)/route.odb
compact-eco: $(COMPACT_FLOW)/eco.odb
compact-final: $(COMPACT_FLOW)/final/kde_engine.gds $(COMPACT_FLOW)/netlist_spares.v

# SYNTHESIS AT 1.0 NS
$(COMPACT_STAMPS)/synth.hash: $(RECONFIG_SRC)/applied FORCE
	$(call stamp,$(COMPACT_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(COMPACT_SDC_FILES),$(SMOOTH_WIDTH))

$(COMPACT_FLOW)/synth/kde_engine.v: $(COMPACT_STAMPS)/synth.hash
	rm -rf $(COMPACT_FLOW)/synth && mkdir -p $(COMPACT_FLOW)/synth
	/usr/bin/time -f "synth %e s" $(SYNTH) $(SYNTH_SCRIPT) flat $(COMPACT_FLOW)/synth $(SDC_FUNC) $(SMOOTH_WIDTH) $(COMPACT_RTL) \
	  > $(COMPACT_FLOW)/synth.log 2>&1 || { tail -20 $(COMPACT_FLOW)/synth.log; exit 1; }
	tail -1 $(COMPACT_FLOW)/synth.log

# Cell area of each unit, from a synthesis run that keeps the hierarchy, for the floorplan's band widths
$(COMPACT_DIR)/units/unit_area.tsv: $(COMPACT_STAMPS)/synth.hash scripts/unit_area.py
	rm -rf $(COMPACT_DIR)/units && mkdir -p $(COMPACT_DIR)/units
	$(SYNTH) $(SYNTH_SCRIPT) units $(COMPACT_DIR)/units $(SDC_FUNC) $(SMOOTH_WIDTH) $(COMPACT_RTL) \
	  > $(COMPACT_DIR)/units.log 2>&1 || { tail -20 $(COMPACT_DIR)/units.log; exit 1; }
	python3 scripts/unit_area.py $(COMPACT_DIR)/units/kde_engine_units.v --lef $(CHECK_LEFS) > $@
	cat $@

# FLOORPLAN OF THE DERIVATIVE
COMPACT_FLOORPLAN_SCRIPTS := compact/floorplan.tcl compact/pins.tcl lp/release_1_1_floorplan.tcl \
                             flow/power.tcl flow/scan_swap.tcl flow/regions.tcl
$(COMPACT_STAMPS)/floorplan.hash: $(COMPACT_FLOW)/synth/kde_engine.v FORCE
	$(call stamp,$< $(COMPACT_FLOORPLAN_SCRIPTS) $(COMPACT_SETTINGS) $(COMPACT_SDC_FILES) tools/tools.mk,)

$(COMPACT_FLOW)/floorplan.odb: COMPACT_ENV += NETLIST=$(COMPACT_FLOW)/synth/kde_engine.v
$(COMPACT_FLOW)/floorplan.odb: $(COMPACT_STAMPS)/floorplan.hash
	$(call compact_stage,floorplan,compact/floorplan.tcl,$(COMPACT_FLOW)/floorplan.log)

# The reference netlist of the equivalence check: the floorplan's netlist with the spare groups
$(COMPACT_STAMPS)/netlist.hash: $(COMPACT_FLOW)/floorplan.odb FORCE
	$(call stamp,$< spares/netlist.tcl spares/create.tcl $(COMPACT_SETTINGS) tools/tools.mk,)

$(COMPACT_FLOW)/netlist_spares.v: $(COMPACT_STAMPS)/netlist.hash
	$(call compact_stage,netlist,spares/netlist.tcl,$(COMPACT_FLOW)/netlist.log)

# PLACEMENT WITH THE SPARE GROUPS
$(COMPACT_STAMPS)/place.hash: $(COMPACT_FLOW)/floorplan.odb FORCE
	$(call stamp,$< spares/place.tcl spares/create.tcl flow/reports.tcl $(COMPACT_SETTINGS) $(COMPACT_SDC_FILES) tools/tools.mk,)

$(COMPACT_FLOW)/placed.def: $(COMPACT_STAMPS)/place.hash
	$(call compact_stage,place,spares/place.tcl,$(COMPACT_FLOW)/place.log)

# JUDGING THE FLOORPLAN
# Global route of the placed layout before the tree, with the band densities and density map of the
# placed cells. The stitch waits for it, so that no layout is routed from a floorplan that overflows.
# compact-placed-picture draws the placed layout (placed.png).
.PHONY: compact-judge compact-placed-picture
compact-judge: $(COMPACT_DIR)/judge.txt

$(COMPACT_DIR)/judge.txt: $(COMPACT_FLOW)/placed.def compact/judge.tcl scripts/region_area.py
	$(COMPACT_ENV) $(PNR) compact/judge.tcl > $(COMPACT_DIR)/judge.log 2>&1 || { tail -20 $(COMPACT_DIR)/judge.log; exit 1; }
	{ grep -E 'GRT-9011|GRT-0018' $(COMPACT_DIR)/judge.log; cat $(COMPACT_FLOW)/reports/judge_global_route.txt; \
	  python3 scripts/region_area.py $(COMPACT_FLOW)/placed.def --map 10 \
	    --lef $(filter %_1x_220121a.lef %fakeram_256x64.lef %fakeram_256x128.lef,$(CHECK_LEFS)); } > $@.new
	mv $@.new $@
	cat $@

compact-placed-picture: $(COMPACT_FLOW)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(COMPACT_FLOW) openroad -exit flow/picture.tcl > $(COMPACT_DIR)/placed_picture.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/placed_picture.log; exit 1; }

# SCAN, CLOCK TREE, ROUTING, ECO AND FINISH
# The clock-tree stage wires the chains again and writes the chain record over the stitch's, so it
# runs again whenever the stitch does
$(COMPACT_STAMPS)/stitch.hash: $(COMPACT_FLOW)/placed.def FORCE
	$(call stamp,$(COMPACT_FLOW)/placed.odb flow/scan_stitch.tcl flow/back_scan.tcl $(COMPACT_BACK_SCRIPTS) $(COMPACT_SDC_FILES) tools/tools.mk,)

$(COMPACT_FLOW)/stitched.odb: $(COMPACT_STAMPS)/stitch.hash | $(COMPACT_DIR)/judge.txt
	rm -f $(COMPACT_STAMPS)/cts.hash
	$(call compact_stage,stitch,flow/scan_stitch.tcl,$(COMPACT_FLOW)/stitch.log)

$(COMPACT_STAMPS)/cts.hash: $(COMPACT_FLOW)/stitched.odb FORCE
	$(call stamp,$< lp/cts.tcl flow/back_scan.tcl $(COMPACT_BACK_SCRIPTS) $(COMPACT_SDC_FILES) tools/tools.mk,)

$(COMPACT_FLOW)/cts.odb: $(COMPACT_STAMPS)/cts.hash
	$(call compact_stage,cts,lp/cts.tcl,$(COMPACT_FLOW)/cts.log)

$(COMPACT_STAMPS)/route.hash: $(COMPACT_FLOW)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(COMPACT_BACK_SCRIPTS) $(COMPACT_SDC_FILES) tools/tools.mk,)

$(COMPACT_FLOW)/route.odb: $(COMPACT_STAMPS)/route.hash
	$(call compact_stage,route,flow/route.tcl,$(COMPACT_FLOW)/route.log)

$(COMPACT_STAMPS)/eco.hash: $(COMPACT_FLOW)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/settings_eco.tcl $(COMPACT_BACK_SCRIPTS) $(COMPACT_SDC_FILES) tools/tools.mk,$(ECO_HOLD_OPTIONS))

$(COMPACT_FLOW)/eco.odb: COMPACT_ENV += ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'
$(COMPACT_FLOW)/eco.odb: $(COMPACT_STAMPS)/eco.hash
	$(call compact_stage,eco,flow/eco.tcl,$(COMPACT_FLOW)/eco.log)

$(COMPACT_STAMPS)/final.hash: $(COMPACT_FLOW)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/back_stream.py flow/back_check_chains.tcl $(COMPACT_BACK_SCRIPTS) $(COMPACT_SDC_FILES) tools/tools.mk,)

$(COMPACT_FLOW)/final/kde_engine.gds: $(COMPACT_STAMPS)/final.hash
	$(call compact_stage,final,flow/finish.tcl,$(COMPACT_FLOW)/finish.log)

# FLOORPLAN CHECK
# The derivative's outline and starting utilization, split macro columns with their pair gaps, pin
# edges, layers and order against release 1.5's, corner margins, scan ports and routing layers
COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings compact/settings.tcl flow/settings.tcl \
  --pin-reference lp/release_1_1_floorplan.tcl --split-columns \
  --lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef \
    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: compact-check-floorplan compact-floorplan-final compact-floorplan-final-fails
compact-floorplan-final compact-floorplan-final-fails: FINAL_DEF = $(COMPACT_FLOW)/final/kde_engine.def
compact-floorplan-final compact-sram-lead-cts: CHECKS_DIR = $(COMPACT_CHECKS_DIR)
compact-floorplan-final-fails: FAIL_DIR = $(COMPACT_CHECKS_DIR)/fail
compact-check-floorplan: $(COMPACT_FLOW)/placed.def
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_FLOW)/placed.def

compact-floorplan-final:
	@mkdir -p $(CHECKS_DIR)
	$(COMPACT_FLOORPLAN_CHECK) --def $(FINAL_DEF) | tee $(CHECKS_DIR)/floorplan.txt; exit $${PIPESTATUS[0]}

# The upper macro of the south pair in the set 1 column moved down onto its neighbour, and two pins
# of the west edge swapped
compact-floorplan-final-fails:
	@mkdir -p $(FAIL_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- g_set\\\[1\\\]\.g_bank\\\[2\\\]\.u_bank\.u_ram fakeram\S+ .*?\( (\d+) )(\d+)", \
	    lambda m: m.group(1) + str(int(m.group(3)) - 288), text, count=1, flags=re.S); open(sys.argv[2], "w").write(text)' \
	  $(FINAL_DEF) $(FAIL_DIR)/macros.def
	$(call expect_failure,$@,$(FAIL_DIR)/macros.log,FAIL macros .* stand 0.000 um apart,$(COMPACT_FLOORPLAN_CHECK) --def $(FAIL_DIR)/macros.def)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("- lkp_ref[0] ", "- SWAP_A ").replace("- lkp_ref[1] ", "- lkp_ref[0] ").replace("- SWAP_A ", "- lkp_ref[1] "); \
	  open(sys.argv[2], "w").write(text)' $(FINAL_DEF) $(FAIL_DIR)/pins.def
	$(call expect_failure,$@,$(FAIL_DIR)/pins.log,FAIL pins on the west edge differ,$(COMPACT_FLOORPLAN_CHECK) --def $(FAIL_DIR)/pins.def)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- g_copy\\\[0\\\]\.u_copy\.u_ram fakeram\S+ .*?\( (\d+) )(\d+)", \
	    lambda m: m.group(1) + str(int(m.group(3)) - 2016), text, count=1, flags=re.S); open(sys.argv[2], "w").write(text)' \
	  $(FINAL_DEF) $(FAIL_DIR)/column.def
	$(call expect_failure,$@,$(FAIL_DIR)/column.log,FAIL the macro column at x 125.766 um spans,$(COMPACT_FLOORPLAN_CHECK) --def $(FAIL_DIR)/column.def)
	sed -e 's/^set utilization .*/set utilization 0.53/' -e 's/^source .*//' compact/settings.tcl > $(FAIL_DIR)/utilization_settings.tcl
	$(call expect_failure,$@,$(FAIL_DIR)/utilization.log,FAIL placed utilization,python3 scripts/check_floorplan.py \
	  --settings $(FAIL_DIR)/utilization_settings.tcl $(wordlist 5,100,$(COMPACT_FLOORPLAN_CHECK)) --def $(FINAL_DEF))
	{ echo 'set signal_layers M2-M8'; sed 's/^source .*//' compact/settings.tcl; } > $(FAIL_DIR)/layers_settings.tcl
	$(call expect_failure,$@,$(FAIL_DIR)/layers.log,FAIL signal_layers M2-M8 leave M1 to M7,python3 scripts/check_floorplan.py \
	  --settings $(FAIL_DIR)/layers_settings.tcl $(wordlist 5,100,$(COMPACT_FLOORPLAN_CHECK)) --def $(FINAL_DEF))

# SRAM LEADS AFTER THE CLOCK TREE
# The floor is held on the tree stage's database too, before routing and hold repair
.PHONY: compact-sram-lead-cts
compact-sram-lead-cts:
	$(call timing_check,scripts/sram_leads.tcl,$(COMPACT_FLOW)/cts.odb,$(SDC_FUNC),$(CHECKS_DIR)/sram_leads_cts.txt)

# SRAM CLOCK GATING AND RESET LENGTHS ON RELEASE 1.5'S RTL
# The gating check runs the workload at 1.0 ns on the patched RTL and testbench; the failure test
# holds the count banks' gates open in a copy
COMPACT_GATING_DIR := $(COMPACT_DIR)/gating
COMPACT_ACTIVITY = ACTIVITY_BENCH=$(RECONFIG_SRC)/tb/kde_engine_tb.sv \
  ACTIVITY_RUN='+test=workload +period_ns=1 +case_dir=$(RECONFIG_SRC)/tests/cases'

# $(1) folder, $(2) RTL files
define compact_gating
	@mkdir -p $(1)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) sram-activity SRAM_ACTIVITY_DIR=$(1) $(COMPACT_ACTIVITY) \
	  ACTIVITY_RTL='$(LP_GATING_MODELS) $(2)' > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
	python3 scripts/activity_shares.py $(1)/workload.log --gated
endef

.PHONY: compact-sram-gating compact-sram-gating-fails compact-sram-gating-run
compact-sram-gating: reconfig-sources $(LP_GATING_MODELS)
	$(call compact_gating,$(COMPACT_GATING_DIR)/release_1_5,$(RECONFIG_RTL))

compact-sram-gating-run:
	$(call compact_gating,$(GATING_DIR),$(GATING_RTL))

compact-sram-gating-fails: reconfig-sources $(LP_GATING_MODELS)
	@mkdir -p $(COMPACT_GATING_DIR)/open/rtl
	cp $(RECONFIG_RTL) $(COMPACT_GATING_DIR)/open/rtl/
	sed -i 's/    .enable  (ram_ce),/    .enable  (1'"'"'b1),/' $(COMPACT_GATING_DIR)/open/rtl/kde_count_bank.sv
	$(call expect_failure,$@,$(COMPACT_GATING_DIR)/open_check.log,SRAM GATING FAIL,$(MAKE) --no-print-directory \
	  -f $(TOP_MAKEFILE) compact-sram-gating-run GATING_DIR=$(COMPACT_GATING_DIR)/open \
	  GATING_RTL='$(addprefix $(COMPACT_GATING_DIR)/open/rtl/,$(notdir $(RECONFIG_RTL)))')

# Release 1.5's RTL at a clk_core period of 1.0 ns, with both resets at the interface specification's
# minimum lengths for that period (9 clk_core and 3 clk_fab cycles)
COMPACT_RESET_DIR := $(COMPACT_DIR)/reset_length
COMPACT_RESET_BIN := $(COMPACT_RESET_DIR)/obj/reset_length_tb
COMPACT_RESET_RTL = $(filter-out %/kde_sync.sv,$(RECONFIG_RTL))

$(COMPACT_RESET_BIN): $(RECONFIG_SRC)/applied $(LP_GATING_MODELS) $(RESET_LENGTH_BENCH) compact/compact.mk
	@mkdir -p $(COMPACT_RESET_DIR)
	rm -rf $(COMPACT_RESET_DIR)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/100fs --x-assign unique --x-initial unique \
	  -j $(RESET_LENGTH_JOBS) --top-module reset_length_tb -GCORE_PERIOD=1.0 -Mdir $(COMPACT_RESET_DIR)/obj -o reset_length_tb \
	  $(RESET_LENGTH_MODELS) $(COMPACT_RESET_RTL) $(RESET_LENGTH_BENCH) > $(COMPACT_RESET_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(COMPACT_RESET_DIR)/build.log; exit 1; }

compact_reset_run = $(COMPACT_RESET_BIN) +verilator+seed+$(1) +verilator+rand+reset+2 +verilator+quiet +seed=$(1) \
  +trials=$(RESET_LENGTH_TRIALS) $(2) +core_reset_cycles=9 2>&1 | awk '!/^- / { print; last = $$0 } END { exit last != "RESET LENGTH PASS" }'

.PHONY: compact-reset-length compact-reset-length-fails compact-reset-length-sweep-fails
compact-reset-length: $(COMPACT_RESET_BIN)
	@failed=""; \
	for seed in $(RESET_LENGTH_SEEDS); do \
	  ( $(call compact_reset_run,$$seed,) > $(COMPACT_RESET_DIR)/seed_$$seed.log ) & \
	done; \
	wait; \
	for seed in $(RESET_LENGTH_SEEDS); do \
	  echo "seed $$seed: $$(tail -n 1 $(COMPACT_RESET_DIR)/seed_$$seed.log)"; \
	  if [ "$$(tail -n 1 $(COMPACT_RESET_DIR)/seed_$$seed.log)" != "RESET LENGTH PASS" ]; then \
	    grep -m 10 '^FAIL' $(COMPACT_RESET_DIR)/seed_$$seed.log; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RESET LENGTH FAIL: seeds$$failed"; exit 1; fi; \
	echo "RESET LENGTH PASS: seeds $(RESET_LENGTH_SEEDS) at 1.0 ns"

# Both resets too short: 4 clk_core cycles and 1 clk_fab cycle
compact-reset-length-fails: FAIL_DIR := $(COMPACT_RESET_DIR)/fail
compact-reset-length-fails: $(COMPACT_RESET_BIN)
	$(call expect_failure,$@,$(COMPACT_RESET_DIR)/fail/short.log,RESET LENGTH FAIL,$(call compact_reset_run,1,+core_reset_cycles=4 +fab_reset_cycles=1))

# A copy of the RTL in which kde_frame_ctrl's registered ready ignores the sweep, so that acc_ready
# rises two cycles after the release
COMPACT_SWEEP_DIR := $(COMPACT_RESET_DIR)/sweep
COMPACT_SWEEP_BIN := $(COMPACT_SWEEP_DIR)/obj/reset_length_tb

$(COMPACT_SWEEP_BIN): $(RECONFIG_SRC)/applied $(LP_GATING_MODELS) $(RESET_LENGTH_BENCH) compact/compact.mk
	rm -rf $(COMPACT_SWEEP_DIR) && mkdir -p $(COMPACT_SWEEP_DIR)/rtl
	cp $(COMPACT_RESET_RTL) $(COMPACT_SWEEP_DIR)/rtl/
	sed -i '/acc_\(ready\|release\)_q *<=/s/ & ~sweep_active//' $(COMPACT_SWEEP_DIR)/rtl/kde_frame_ctrl.sv
	verilator --binary --timing -Wno-fatal --timescale 1ns/100fs --x-assign unique --x-initial unique \
	  -j $(RESET_LENGTH_JOBS) --top-module reset_length_tb -GCORE_PERIOD=1.0 -Mdir $(COMPACT_SWEEP_DIR)/obj -o reset_length_tb \
	  $(RESET_LENGTH_MODELS) $(addprefix $(COMPACT_SWEEP_DIR)/rtl/,$(notdir $(COMPACT_RESET_RTL))) $(RESET_LENGTH_BENCH) \
	  > $(COMPACT_SWEEP_DIR)/build.log 2>&1 || { tail -n 40 $(COMPACT_SWEEP_DIR)/build.log; exit 1; }

compact-reset-length-sweep-fails: FAIL_DIR := $(COMPACT_SWEEP_DIR)
compact-reset-length-sweep-fails: COMPACT_RESET_BIN := $(COMPACT_SWEEP_BIN)
compact-reset-length-sweep-fails: $(COMPACT_SWEEP_BIN)
	$(call expect_failure,$@,$(COMPACT_SWEEP_DIR)/seed_1.log,FAIL .*acc_ready rose at clk_core edge,$(call compact_reset_run,1,))

# LOOKUP GRANTS ON RELEASE 1.5'S RTL
# The workload at 1.0 ns with the grant probe: release 1.2's power window runs from the grant of
# frame 0 to that of frame 2, and the grants must fall at the same times on this RTL
.PHONY: compact-grants
compact-grants: reconfig-sources $(LP_GATING_MODELS)
	@mkdir -p $(COMPACT_DIR)/grants
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) sram-activity SRAM_ACTIVITY_DIR=$(COMPACT_DIR)/grants/run \
	  ACTIVITY_RTL='$(LP_GATING_MODELS) $(RECONFIG_RTL)' ACTIVITY_BENCH='$(RECONFIG_SRC)/tb/kde_engine_tb.sv scripts/grant_probe.sv' \
	  ACTIVITY_RUN='+test=workload +period_ns=1 +case_dir=$(RECONFIG_SRC)/tests/cases' > $(COMPACT_DIR)/grants/run.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/grants/run.log; exit 1; }
	grep '^GRANT' $(COMPACT_DIR)/grants/run/workload.log

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.6
# Release 1.4's own checks on the derivative's layout at 1.0 ns, with its own outline and starting
# utilization, the floorplan check of the final layout, the SRAM lead floor after the clock tree as
# well as on the final layout, the spare check, and the SRAM gating and reset lengths of its RTL
COMPACT_CHECKS_DIR := $(COMPACT_DIR)/checks
COMPACT_KIT_CELLS := $(COMPACT_CHECKS_DIR)/cells/kit_cells.v
COMPACT_START_UTILIZATION := 0.63
COMPACT_CHECK_VARS = FINAL_DEF=$(COMPACT_FLOW)/final/kde_engine.def FINAL_DB=$(COMPACT_FLOW)/eco.odb \
                     FINAL_NETLIST=$(COMPACT_FLOW)/final/kde_engine.v SCAN_CHAINS=$(COMPACT_FLOW)/scan_chains.json \
                     START_DEF=$(COMPACT_FLOW)/floorplan.def START_NETLIST=$(COMPACT_FLOW)/synth/kde_engine.v \
                     OUTLINE_UTILIZATION=$(COMPACT_START_UTILIZATION) OWN_EXTRA_FAILURE_TESTS='check-outline-start-fails compact-reset-length-sweep-fails' \
                     CHECKS_DIR=$(COMPACT_CHECKS_DIR) CHECK_RTL='$(RECONFIG_RTL)' CHECK_SDC_FUNC=$(SDC_FUNC) \
                     CHECK_MODELS='$(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(COMPACT_KIT_CELLS)' \
                     OWN_CHECKS='$(OWN_CHECKS) compact-hold-buffer-limit compact-sram-lead-floor compact-sram-lead-cts \
                       compact-floorplan-final compact-spare-check compact-sram-gating compact-reset-length'

.PHONY: compact-own-checks compact-own-checks-fail
compact-own-checks:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(COMPACT_KIT_CELLS) CHECKS_DIR=$(COMPACT_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(COMPACT_CHECK_VARS)

compact-own-checks-fail:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(COMPACT_KIT_CELLS) CHECKS_DIR=$(COMPACT_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-fail $(COMPACT_CHECK_VARS)

# Thirty buffers in front of one count bank's clock pin on the tree stage's database
.PHONY: compact-sram-lead-cts-fails
compact-sram-lead-cts-fails: FAIL_DIR = $(COMPACT_CHECKS_DIR)/fail
compact-sram-lead-cts-fails:
	$(call damage_database,$(COMPACT_FLOW)/cts.odb,$(FAIL_DIR)/sram_leads_cts.odb,^g_set\[0\]\.g_bank\[0\]\.u_bank\.u_ram$$,clk)
	$(call expect_failure,$@,$(FAIL_DIR)/sram_leads_cts.log,FAIL ss: .* leads its drivers by,DATABASE=$(FAIL_DIR)/sram_leads_cts.odb \
	  SDC=$(SDC_FUNC) TABLE=$(FAIL_DIR)/sram_leads_cts.txt $(PNR) scripts/sram_leads.tcl)

# HOLD BUFFERS AND SRAM LEADS ON THE FINAL LAYOUT
# The checks of release 1.4 on the final netlist and database; their failure tests damage release
# 1.6's own files
.PHONY: compact-hold-buffer-limit compact-hold-buffer-limit-fails compact-sram-lead-floor compact-sram-lead-floor-fails
compact-hold-buffer-limit compact-sram-lead-floor: CHECKS_DIR = $(COMPACT_CHECKS_DIR)
compact-hold-buffer-limit: FINAL_NETLIST = $(COMPACT_FLOW)/final/kde_engine.v
compact-hold-buffer-limit: hold-buffer-limit

compact-sram-lead-floor: FINAL_DB = $(COMPACT_FLOW)/eco.odb
compact-sram-lead-floor: CHECK_SDC_FUNC = $(SDC_FUNC)
compact-sram-lead-floor: sram-lead-floor

compact-hold-buffer-limit-fails compact-sram-lead-floor-fails: FAIL_DIR = $(COMPACT_CHECKS_DIR)/fail

# The repair buffers of the final netlist renamed as hold buffers
compact-hold-buffer-limit-fails:
	@mkdir -p $(FAIL_DIR)
	sed -E 's/^(\s*\S+ )rebuffer([0-9]+ \()/\1hold_rebuffer\2/' $(COMPACT_FLOW)/final/kde_engine.v > $(FAIL_DIR)/hold_buffers.v
	$(call expect_failure,$@,$(FAIL_DIR)/hold_buffers.log,FAIL hold buffers,python3 scripts/hold_buffers.py \
	  $(FAIL_DIR)/hold_buffers.v --lef $(filter %_1x_220121a.lef %fakeram_256x64.lef %fakeram_256x128.lef,$(CHECK_LEFS)) \
	  --max $(LP_HOLD_BUFFER_GOAL))

# Thirty buffers in front of one lookup copy's clock pin on the final database
compact-sram-lead-floor-fails:
	$(call damage_database,$(COMPACT_FLOW)/eco.odb,$(FAIL_DIR)/sram_leads_final.odb,^g_copy\[1\]\.u_copy\.u_ram$$,clk)
	$(call expect_failure,$@,$(FAIL_DIR)/sram_leads_final.log,FAIL ss: .* leads its drivers by,DATABASE=$(FAIL_DIR)/sram_leads_final.odb \
	  SDC=$(SDC_FUNC) TABLE=$(FAIL_DIR)/sram_leads_final.txt $(PNR) scripts/sram_leads.tcl)

# WORST PATHS OF THE FINAL LAYOUT
# A report for the run record, read from the final database with the parasitics of the other timing
# checks (FINAL_SPEF_SS and FINAL_SPEF_FF, or else extracted in the session)
.PHONY: compact-worst-paths
compact-worst-paths: CHECKS_DIR = $(COMPACT_CHECKS_DIR)
compact-worst-paths: FINAL_DB = $(COMPACT_FLOW)/eco.odb
compact-worst-paths: CHECK_SDC_FUNC = $(SDC_FUNC)
compact-worst-paths: worst-paths

# SPARE CHECK
COMPACT_SPARE_VARS = SPARE_DEF=$(COMPACT_FLOW)/final/kde_engine.def SPARE_CHAINS=$(COMPACT_FLOW)/scan_chains.json \
                     SPARE_CHECKS=$(COMPACT_CHECKS_DIR)/spares

.PHONY: compact-spare-check compact-spare-check-fails compact-spare-check-placed
compact-spare-check:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spare-check $(COMPACT_SPARE_VARS)

compact-spare-check-fails:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spare-check-fails $(COMPACT_SPARE_VARS)

compact-spare-check-placed: $(COMPACT_FLOW)/placed.def
	@mkdir -p $(COMPACT_CHECKS_DIR)/spares
	$(SPARE_CHECK) --def $(COMPACT_FLOW)/placed.def --table $(COMPACT_CHECKS_DIR)/spares/placed.txt

# CHECKS OF RELEASE 1.6 IN CI
# The derivative's flow through placement, equivalence of its placed netlist, the early sign-off run
# on it, and its floorplan, scan and spare checks. The SRAM gating and reset lengths of release 1.5's
# RTL left CI for release 1.7's and run in make signoff (rtl-checks).
.PHONY: signoff-lock-compact compact-equivalence compact-early compact-ci
signoff-lock-compact:
	signoff run signoff/kde_engine_compact.toml --only lock --out $(COMPACT_DIR)/lock

compact-equivalence: $(COMPACT_FLOW)/placed.def
	$(call equivalence,$(COMPACT_FLOW)/equivalence,$(COMPACT_FLOW)/placed_noscan.v,$(COMPACT_FLOW)/synth/hints,$(abspath $(RECONFIG_RTL)),$(SMOOTH_WIDTH),$(SS_LIBS))

compact-early: $(COMPACT_FLOW)/placed.def
	signoff run signoff/kde_engine_compact.toml --early $(COMPACT_FLOW)/placed.def

compact-ci: signoff-lock-compact compact-place compact-equivalence compact-early compact-check-floorplan \
            compact-spare-check-placed

# HAND-OFF VIEWS OF RELEASE 1.6
# The release's view targets on the derivative's layout. With RELEASE at 1.6, the default, make
# handoff and handoff-fails come here.
.PHONY: compact-handoff compact-handoff-fails
compact-handoff: $(COMPACT_FLOW)/final/kde_engine.gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff FLOW_DIR=$(COMPACT_FLOW) HANDOFF_SUBMAKE=1 \
	  -o $(COMPACT_FLOW)/eco.odb -o $(COMPACT_FLOW)/final/kde_engine.gds

compact-handoff-fails: compact-handoff
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-fails FLOW_DIR=$(COMPACT_FLOW) HANDOFF_SUBMAKE=1 \
	  -o $(COMPACT_FLOW)/eco.odb -o $(COMPACT_FLOW)/final/kde_engine.gds

ifeq ($(RELEASE)-$(HANDOFF_DIR),2.1-)
.PHONY: handoff handoff-fails
handoff: compact-handoff
handoff-fails: compact-handoff-fails
endif

# ABSTRACT AGAINST RELEASE 1.5
# The abstract must have the derivative's outline, and release 1.5's pin names, edges, layers and
# order; a copy with two pins of one edge swapped must fail
.PHONY: compact-abstract-compare compact-abstract-compare-fails
compact-abstract-compare:
	python3 scripts/compare_abstracts.py $(ALIGN_LAYOUT)/handoff/kde_engine.lef $(COMPACT_FLOW)/handoff/kde_engine.lef \
	  --order-only --size $(subst $(space),x,$(COMPACT_DIE))

compact-abstract-compare-fails:
	@mkdir -p $(COMPACT_CHECKS_DIR)/fail
	python3 -c 'import sys; t=open(sys.argv[1]).read(); \
	  t=t.replace("PIN lkp_ref[0]\n", "PIN SWAP_A\n").replace("PIN lkp_ref[1]\n", "PIN lkp_ref[0]\n").replace("PIN SWAP_A\n", "PIN lkp_ref[1]\n"); \
	  t=t.replace("END lkp_ref[0]\n", "END SWAP_A\n").replace("END lkp_ref[1]\n", "END lkp_ref[0]\n").replace("END SWAP_A\n", "END lkp_ref[1]\n"); \
	  open(sys.argv[2], "w").write(t)' $(COMPACT_FLOW)/handoff/kde_engine.lef $(COMPACT_CHECKS_DIR)/fail/abstract.lef
	$(call expect_failure,$@,$(COMPACT_CHECKS_DIR)/fail/abstract.log,FAIL pin order,python3 scripts/compare_abstracts.py \
	  $(ALIGN_LAYOUT)/handoff/kde_engine.lef $(COMPACT_CHECKS_DIR)/fail/abstract.lef --order-only --size $(subst $(space),x,$(COMPACT_DIE)))

# LAYOUT PICTURE FOR THE RUN RECORD AND THE README
# runs/release_2_1_layout.png is generated by this target from release 2.1's final layout, with the
# spare cells in red (runs/compact_layout.png is release 1.6's, from commit 5ef3147)
.PHONY: compact-picture
compact-picture: $(COMPACT_FLOW)/final/kde_engine.gds
	python3 scripts/spare_picture.py --def $(COMPACT_FLOW)/final/kde_engine.def --lef $(CHECK_LEFS) --out runs/release_2_1_layout.png

# STATIC IR DROP ON THE PLACED LAYOUT
# The router's drop analysis at a flat activity on the derivative's placed layout and on release
# 1.2's, whose grid pitch is the same and whose sign-off drop is known (2.31 % at 63.84 mW). The
# estimate is release 1.2's sign-off drop times the ratio of the mean drops per milliwatt.
COMPACT_IR_DIR := $(COMPACT_DIR)/ir_estimate
RELEASE_1_2_IR_PCT := 2.31

.PHONY: compact-ir-estimate
compact-ir-estimate: $(COMPACT_FLOW)/placed.def $(LP_FLOW)/placed.def
	@mkdir -p $(COMPACT_IR_DIR)/release_1_2/reports
	cp $(LP_FLOW)/placed.odb $(COMPACT_IR_DIR)/release_1_2/
	$(COMPACT_ENV) $(PNR) compact/ir_estimate.tcl > $(COMPACT_IR_DIR)/compact.log 2>&1 || { tail -20 $(COMPACT_IR_DIR)/compact.log; exit 1; }
	FLOW_OUT=$(COMPACT_IR_DIR)/release_1_2 SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=lp/settings.tcl \
	  $(PNR) compact/ir_estimate.tcl > $(COMPACT_IR_DIR)/release_1_2.log 2>&1 || { tail -20 $(COMPACT_IR_DIR)/release_1_2.log; exit 1; }
	python3 -c 'import sys; \
	  read = lambda path: dict((line.split()[0], float(line.split()[1])) for line in open(path)); \
	  new, old = read(sys.argv[1]), read(sys.argv[2]); \
	  ratio = max(new[n + "_mean_drop_mv"] for n in ("VDD", "VSS")) / new["flat_power_mw"] / \
	    (max(old[n + "_mean_drop_mv"] for n in ("VDD", "VSS")) / old["flat_power_mw"]); \
	  print("mean drop per mW against release 1.2: %.3f; estimate %.2f %% (limit 3 %%)" % (ratio, ratio * float(sys.argv[3])))' \
	  $(COMPACT_FLOW)/reports/ir_estimate.txt $(COMPACT_IR_DIR)/release_1_2/reports/ir_estimate.txt $(RELEASE_1_2_IR_PCT) \
	  | tee $(COMPACT_IR_DIR)/estimate.txt

# PIN MAP OF THE INTEGRATION NOTES
# doc/integration_pins_compact.rst is generated by this target from release 1.6's final layout
.PHONY: compact-pin-map
compact-pin-map: $(COMPACT_FLOW)/final/kde_engine.gds
	python3 scripts/pin_map.py $(COMPACT_FLOW)/final/kde_engine.def --lef $(PIN_MAP_LEF) --out doc/integration_pins_compact.rst
