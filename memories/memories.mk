# MEMORY DERIVATIVE (RELEASE 1.7)
# Release 1.5's patched sources with memories/rtl.patch, which builds each count bank from two
# fakeram7_128x64 macros and each lookup copy from four fakeram7_256x32 macros, synthesized at
# clk_core 1.0 ns and laid out from synthesis in release 1.5's outline with release 1.5's pins, with
# release 1.4's spare groups and tree stage, in a build folder of its own
MEMORIES_DIR ?= build/memories
MEMORIES_SRC := $(MEMORIES_DIR)/src
MEMORIES_FLOW := $(MEMORIES_DIR)/flow
MEMORIES_STAMPS := $(MEMORIES_DIR)/stamps
MEMORIES_IR_DIR := $(MEMORIES_DIR)/ir_estimate
MEMORIES_PATCHES := memories/rtl.patch
MEMORIES_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("memories/design.json"))["files"]))')
MEMORIES_MACROS := fakeram7_128x64 fakeram7_256x32
MEMORIES_MODELS := $(foreach macro,$(MEMORIES_MACROS),memories/macros/$(macro).v)
MEMORIES_LIBS := $(foreach macro,$(MEMORIES_MACROS),$(PLATFORM)/lib/NLDM/$(macro).lib)
MEMORIES_LEFS := $(foreach macro,$(MEMORIES_MACROS),$(PLATFORM)/lef/$(macro).lef)
MEMORIES_SS_LIBS := $(filter-out %/fakeram_256x64.lib %/fakeram_256x128.lib,$(SS_LIBS)) $(MEMORIES_LIBS)
MEMORIES_ENV := FLOW_OUT=$(MEMORIES_FLOW) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=memories/settings.tcl
MEMORIES_SETTINGS := memories/settings.tcl $(SPARES_SETTINGS)
MEMORIES_BACK_SCRIPTS := $(SPARES_BACK_SCRIPTS) memories/settings.tcl memories/tree_hooks.tcl compact/tree_hooks.tcl
MEMORIES_SDC_FILES := $(SDC_FUNC) constraints/kde_engine.shared.sdc $(SDC_SHIFT)

.PHONY: memories-sources
memories-sources: $(MEMORIES_SRC)/applied

# The copy is made afresh whenever release 1.5's sources or the patch change in content. The model,
# the case vectors and the testbench are release 1.5's, since the ports do not change.
$(MEMORIES_STAMPS)/sources.hash: $(RECONFIG_SRC)/applied FORCE
	$(call stamp,$(MEMORIES_PATCHES) $(RECONFIG_DIR)/stamps/sources.hash $(RECONFIG_PATCHES),)

$(MEMORIES_SRC)/applied: $(MEMORIES_STAMPS)/sources.hash
	rm -rf $(MEMORIES_SRC) && mkdir -p $(MEMORIES_SRC)
	cd $(RECONFIG_SRC) && cp -r --parents rtl tb model tests $(abspath $(MEMORIES_SRC))/
	for patch in $(MEMORIES_PATCHES); do \
	  patch -d $(MEMORIES_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# $(1) stage name, $(2) script, $(3) log
define memories_stage
	$(MEMORIES_ENV) /usr/bin/time -f "$(1) %e s" $(PNR) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3)
endef

.PHONY: memories-synth memories-units memories-floorplan memories-netlist memories-place memories-stitch \
        memories-cts memories-route memories-eco memories-final
memories-synth: $(MEMORIES_FLOW)/synth/kde_engine.v
memories-units: $(MEMORIES_DIR)/units/unit_area.tsv
memories-floorplan: $(MEMORIES_FLOW)/floorplan.odb
memories-netlist: $(MEMORIES_FLOW)/netlist_spares.v
memories-place: $(MEMORIES_FLOW)/placed.def
memories-stitch: $(MEMORIES_FLOW)/stitched.odb
memories-cts: $(MEMORIES_FLOW)/cts.odb
memories-route: $(MEMORIES_FLOW)/route.odb
memories-eco: $(MEMORIES_FLOW)/eco.odb
memories-final: $(MEMORIES_FLOW)/final/kde_engine.gds $(MEMORIES_FLOW)/netlist_spares.v

# SYNTHESIS AT 1.0 NS
$(MEMORIES_STAMPS)/synth.hash: $(MEMORIES_SRC)/applied FORCE
	$(call stamp,$(MEMORIES_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(MEMORIES_SDC_FILES),$(SMOOTH_WIDTH) $(MEMORIES_MACROS))

$(MEMORIES_FLOW)/synth/kde_engine.v: $(MEMORIES_STAMPS)/synth.hash
	rm -rf $(MEMORIES_FLOW)/synth && mkdir -p $(MEMORIES_FLOW)/synth
	SYNTH_MACROS='$(MEMORIES_MACROS)' /usr/bin/time -f "synth %e s" $(SYNTH) $(SYNTH_SCRIPT) flat $(MEMORIES_FLOW)/synth \
	  $(SDC_FUNC) $(SMOOTH_WIDTH) $(MEMORIES_RTL) > $(MEMORIES_FLOW)/synth.log 2>&1 || { tail -20 $(MEMORIES_FLOW)/synth.log; exit 1; }
	tail -1 $(MEMORIES_FLOW)/synth.log

# Cell area of each unit, from a synthesis run that keeps the hierarchy, for the floorplan's band widths
$(MEMORIES_DIR)/units/unit_area.tsv: $(MEMORIES_STAMPS)/synth.hash scripts/unit_area.py
	rm -rf $(MEMORIES_DIR)/units && mkdir -p $(MEMORIES_DIR)/units
	SYNTH_MACROS='$(MEMORIES_MACROS)' $(SYNTH) $(SYNTH_SCRIPT) units $(MEMORIES_DIR)/units $(SDC_FUNC) $(SMOOTH_WIDTH) \
	  $(MEMORIES_RTL) > $(MEMORIES_DIR)/units.log 2>&1 || { tail -20 $(MEMORIES_DIR)/units.log; exit 1; }
	python3 scripts/unit_area.py $(MEMORIES_DIR)/units/kde_engine_units.v --lef $(CHECK_LEFS) $(MEMORIES_LEFS) > $@
	cat $@
# FLOORPLAN OF THE DERIVATIVE
MEMORIES_FLOORPLAN_SCRIPTS := memories/floorplan.tcl memories/power.tcl lp/release_1_1_floorplan.tcl \
                             flow/scan_swap.tcl flow/regions.tcl
$(MEMORIES_STAMPS)/floorplan.hash: $(MEMORIES_FLOW)/synth/kde_engine.v FORCE
	$(call stamp,$< $(MEMORIES_FLOORPLAN_SCRIPTS) $(MEMORIES_SETTINGS) $(MEMORIES_SDC_FILES) tools/tools.mk,)

$(MEMORIES_FLOW)/floorplan.odb: MEMORIES_ENV += NETLIST=$(MEMORIES_FLOW)/synth/kde_engine.v
$(MEMORIES_FLOW)/floorplan.odb: $(MEMORIES_STAMPS)/floorplan.hash
	$(call memories_stage,floorplan,memories/floorplan.tcl,$(MEMORIES_FLOW)/floorplan.log)

# The reference netlist of the equivalence check: the floorplan's netlist with the spare groups
$(MEMORIES_STAMPS)/netlist.hash: $(MEMORIES_FLOW)/floorplan.odb FORCE
	$(call stamp,$< spares/netlist.tcl spares/create.tcl $(MEMORIES_SETTINGS) tools/tools.mk,)

$(MEMORIES_FLOW)/netlist_spares.v: $(MEMORIES_STAMPS)/netlist.hash
	$(call memories_stage,netlist,spares/netlist.tcl,$(MEMORIES_FLOW)/netlist.log)

# PLACEMENT WITH THE SPARE GROUPS
$(MEMORIES_STAMPS)/place.hash: $(MEMORIES_FLOW)/floorplan.odb FORCE
	$(call stamp,$< spares/place.tcl spares/create.tcl flow/reports.tcl $(MEMORIES_SETTINGS) $(MEMORIES_SDC_FILES) tools/tools.mk,)

$(MEMORIES_FLOW)/placed.def: $(MEMORIES_STAMPS)/place.hash
	$(call memories_stage,place,spares/place.tcl,$(MEMORIES_FLOW)/place.log)

# JUDGING THE FLOORPLAN
# Global route of the placed layout before the tree, with the band densities and density map of the
# placed cells. The stitch waits for it, so that no layout is routed from a floorplan that overflows.
# memories-placed-picture draws the placed layout (placed.png).
.PHONY: memories-judge memories-placed-picture
memories-judge: $(MEMORIES_DIR)/judge.txt

$(MEMORIES_DIR)/judge.txt: $(MEMORIES_FLOW)/placed.def compact/judge.tcl scripts/region_area.py
	$(MEMORIES_ENV) $(PNR) compact/judge.tcl > $(MEMORIES_DIR)/judge.log 2>&1 || { tail -20 $(MEMORIES_DIR)/judge.log; exit 1; }
	{ grep -E 'GRT-9011|GRT-0018' $(MEMORIES_DIR)/judge.log; cat $(MEMORIES_FLOW)/reports/judge_global_route.txt; \
	  python3 scripts/region_area.py $(MEMORIES_FLOW)/placed.def --map 10 \
	    --lef $(filter %_1x_220121a.lef,$(CHECK_LEFS)) $(MEMORIES_LEFS); } > $@.new
	mv $@.new $@
	cat $@

memories-placed-picture: $(MEMORIES_FLOW)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(MEMORIES_FLOW) openroad -exit flow/picture.tcl > $(MEMORIES_DIR)/placed_picture.log 2>&1 \
	  || { tail -20 $(MEMORIES_DIR)/placed_picture.log; exit 1; }

# SCAN, CLOCK TREE, ROUTING, ECO AND FINISH
# The clock-tree stage wires the chains again and writes the chain record over the stitch's, so it
# runs again whenever the stitch does
$(MEMORIES_STAMPS)/stitch.hash: $(MEMORIES_FLOW)/placed.def FORCE
	$(call stamp,$(MEMORIES_FLOW)/placed.odb flow/scan_stitch.tcl flow/back_scan.tcl $(MEMORIES_BACK_SCRIPTS) $(MEMORIES_SDC_FILES) tools/tools.mk,)

$(MEMORIES_FLOW)/stitched.odb: $(MEMORIES_STAMPS)/stitch.hash | $(MEMORIES_DIR)/judge.txt
	rm -f $(MEMORIES_STAMPS)/cts.hash
	$(call memories_stage,stitch,flow/scan_stitch.tcl,$(MEMORIES_FLOW)/stitch.log)

$(MEMORIES_STAMPS)/cts.hash: $(MEMORIES_FLOW)/stitched.odb FORCE
	$(call stamp,$< lp/cts.tcl flow/back_scan.tcl $(MEMORIES_BACK_SCRIPTS) $(MEMORIES_SDC_FILES) tools/tools.mk,)

$(MEMORIES_FLOW)/cts.odb: $(MEMORIES_STAMPS)/cts.hash
	$(call memories_stage,cts,lp/cts.tcl,$(MEMORIES_FLOW)/cts.log)

$(MEMORIES_STAMPS)/route.hash: $(MEMORIES_FLOW)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(MEMORIES_BACK_SCRIPTS) $(MEMORIES_SDC_FILES) tools/tools.mk,)

$(MEMORIES_FLOW)/route.odb: $(MEMORIES_STAMPS)/route.hash | $(MEMORIES_IR_DIR)/estimate.txt
	$(call memories_stage,route,flow/route.tcl,$(MEMORIES_FLOW)/route.log)

$(MEMORIES_STAMPS)/eco.hash: $(MEMORIES_FLOW)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/settings_eco.tcl $(MEMORIES_BACK_SCRIPTS) $(MEMORIES_SDC_FILES) tools/tools.mk,$(ECO_HOLD_OPTIONS))

$(MEMORIES_FLOW)/eco.odb: MEMORIES_ENV += ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'
$(MEMORIES_FLOW)/eco.odb: $(MEMORIES_STAMPS)/eco.hash
	$(call memories_stage,eco,flow/eco.tcl,$(MEMORIES_FLOW)/eco.log)

$(MEMORIES_STAMPS)/final.hash: $(MEMORIES_FLOW)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/back_stream.py flow/back_check_chains.tcl $(MEMORIES_BACK_SCRIPTS) $(MEMORIES_SDC_FILES) tools/tools.mk,)

$(MEMORIES_FLOW)/final/kde_engine.gds: $(MEMORIES_STAMPS)/final.hash
	$(call memories_stage,final,flow/finish.tcl,$(MEMORIES_FLOW)/finish.log)


# STATIC IR DROP BEFORE DETAILED ROUTING
# The router's drop analysis on the tree stage's database with 3 mW on each macro as its own power and
# the cells at one flat activity that gives the rest of the power goal, and the same analysis on
# release 1.2's tree stage with its 10 macros at 3 mW and its sign-off power (63.84 mW), whose sign-off
# drop is known (2.31 %). The estimate scales that drop by the larger of the ratios of the worst
# nodes, of the 99.9th percentiles, and of the worst macro pin to release 1.2's 99.9th percentile.
# MEMORIES_IR_STAGE=placed reads the placed layouts instead, where each clock gate's whole gated
# tree, not yet built, draws its power at the gate.
MEMORIES_IR_STAGE ?= cts
MEMORIES_IR_MACRO_MW := 3
MEMORIES_IR_CELL_MW := 37.5
RELEASE_1_2_IR_CELL_MW := 33.84

# The estimate fails above the limit, and detailed routing waits for it (order-only, so that an
# estimate alone reroutes nothing)
MEMORIES_IR_LIMIT_PCT := 3
.PHONY: memories-ir-estimate memories-ir-estimate-fails
memories-ir-estimate: $(MEMORIES_IR_DIR)/estimate.txt

$(MEMORIES_IR_DIR)/estimate.txt: $(MEMORIES_FLOW)/$(MEMORIES_IR_STAGE).odb $(LP_FLOW)/$(MEMORIES_IR_STAGE).odb memories/ir_estimate.tcl scripts/ir_nodes.py
	@mkdir -p $(MEMORIES_IR_DIR)/release_1_2/reports
	cp $(LP_FLOW)/$(MEMORIES_IR_STAGE).odb $(MEMORIES_IR_DIR)/release_1_2/
	$(MEMORIES_ENV) IR_STAGE=$(MEMORIES_IR_STAGE) IR_MACRO_MW=$(MEMORIES_IR_MACRO_MW) IR_CELL_MW=$(MEMORIES_IR_CELL_MW) $(PNR) memories/ir_estimate.tcl \
	  > $(MEMORIES_IR_DIR)/memories.log 2>&1 || { tail -20 $(MEMORIES_IR_DIR)/memories.log; exit 1; }
	FLOW_OUT=$(MEMORIES_IR_DIR)/release_1_2 SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=lp/settings.tcl \
	  IR_STAGE=$(MEMORIES_IR_STAGE) IR_MACRO_MW=$(MEMORIES_IR_MACRO_MW) IR_CELL_MW=$(RELEASE_1_2_IR_CELL_MW) $(PNR) memories/ir_estimate.tcl \
	  > $(MEMORIES_IR_DIR)/release_1_2.log 2>&1 || { tail -20 $(MEMORIES_IR_DIR)/release_1_2.log; exit 1; }
	python3 scripts/ir_nodes.py $(foreach net,VDD VSS,$(net)=$(MEMORIES_FLOW)/reports/ir_macros_$(net).csv) --map 10 \
	  > $(MEMORIES_IR_DIR)/memories.txt
	python3 scripts/ir_nodes.py $(foreach net,VDD VSS,$(net)=$(MEMORIES_IR_DIR)/release_1_2/reports/ir_macros_$(net).csv) \
	  > $(MEMORIES_IR_DIR)/release_1_2.txt
	python3 -c 'import sys; \
	  read = lambda path: dict((line.split()[0], float(line.split()[1])) for line in open(path) if line.split()[0].startswith(("VDD_", "VSS_"))); \
	  new, old = read(sys.argv[1]), read(sys.argv[2]); \
	  worst = lambda figures, name: max(figures["VDD_" + name], figures["VSS_" + name]); \
	  ratios = {"worst node": worst(new, "worst_mv") / worst(old, "worst_mv"), "99.9th percentile": worst(new, "p999_mv") / worst(old, "p999_mv"), \
	            "worst macro pin": worst(new, "macro_worst_mv") / worst(old, "p999_mv")}; \
	  [print("%s against release 1.2: %.3f, %.2f %%" % (name, ratio, ratio * float(sys.argv[3]))) for name, ratio in ratios.items()]; \
	  estimate = max(ratios.values()) * float(sys.argv[3]); \
	  print("estimate %.2f %% (limit %s %%)" % (estimate, sys.argv[4])); \
	  sys.exit("IR ESTIMATE FAIL: %.2f %% is over %s %%" % (estimate, sys.argv[4]) if estimate > float(sys.argv[4]) else 0)' \
	  $(MEMORIES_IR_DIR)/memories.txt $(MEMORIES_IR_DIR)/release_1_2.txt $(RELEASE_1_2_IR_PCT) $(MEMORIES_IR_LIMIT_PCT) \
	  > $(MEMORIES_IR_DIR)/estimate.new || { cat $(MEMORIES_IR_DIR)/estimate.new; exit 1; }
	mv $(MEMORIES_IR_DIR)/estimate.new $@
	cat $@

# The same figures held to a limit of 2 %
memories-ir-estimate-fails: $(MEMORIES_IR_DIR)/estimate.txt
	$(call expect_failure,$@,$(MEMORIES_IR_DIR)/estimate_fail.log,IR ESTIMATE FAIL,python3 -c 'import sys; \
	  estimate = float(open(sys.argv[1]).read().split("estimate ")[1].split()[0]); \
	  print("estimate %.2f %%" % estimate); sys.exit("IR ESTIMATE FAIL: %.2f %% is over 2 %%" % estimate if estimate > 2 else 0)' \
	  $(MEMORIES_IR_DIR)/estimate.txt)

include memories/rtl_checks.mk
# FLOORPLAN CHECK
# Release 1.5's outline, the derivative's starting utilization, four macro columns of pairs or
# quarters spanning the core with their gaps and orientations, pin edges, layers and order against
# release 1.5's, scan ports and routing layers
MEMORIES_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings memories/settings.tcl flow/settings.tcl \
  --pin-reference lp/release_1_1_floorplan.tcl --column-gaps 3 --pairs --edge-tolerance 0.144 --macros 24 --copy-orient FN N \
  --lef $(MEMORIES_LEFS) $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: memories-check-floorplan memories-floorplan-final memories-floorplan-final-fails
memories-floorplan-final memories-floorplan-final-fails: FINAL_DEF = $(MEMORIES_FLOW)/final/kde_engine.def
memories-floorplan-final memories-sram-lead-cts: CHECKS_DIR = $(MEMORIES_CHECKS_DIR)
memories-floorplan-final-fails: FAIL_DIR = $(MEMORIES_CHECKS_DIR)/fail
memories-check-floorplan: $(MEMORIES_FLOW)/placed.def
	$(MEMORIES_FLOORPLAN_CHECK) --def $(MEMORIES_FLOW)/placed.def

memories-floorplan-final:
	@mkdir -p $(CHECKS_DIR)
	$(MEMORIES_FLOORPLAN_CHECK) --def $(FINAL_DEF) | tee $(CHECKS_DIR)/floorplan.txt; exit $${PIPESTATUS[0]}

# The upper half of bank 2 in the set 1 column moved down onto its lower half, two halves of
# different banks swapped by name, two pins of the west edge swapped, the south quarter of lane 0's
# copy moved out of the core, a starting utilization 14 points low, and signal routing on M8
memories-floorplan-final-fails:
	@mkdir -p $(FAIL_DIR)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- g_set\\\[1\\\]\.g_bank\\\[2\\\]\.u_bank\.g_half\\\[1\\\]\.u_ram fakeram\S+ .*?\( (\d+) )(\d+)", \
	    lambda m: m.group(1) + str(int(m.group(3)) - 288), text, count=1, flags=re.S); open(sys.argv[2], "w").write(text)' \
	  $(FINAL_DEF) $(FAIL_DIR)/macros.def
	$(call expect_failure,$@,$(FAIL_DIR)/macros.log,FAIL macros .* stand 0.000 um apart,$(MEMORIES_FLOORPLAN_CHECK) --def $(FAIL_DIR)/macros.def)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  names = ["- g_set\\[0\\].g_bank\\[0\\].u_bank.g_half\\[1\\].u_ram ", "- g_set\\[0\\].g_bank\\[1\\].u_bank.g_half\\[1\\].u_ram "]; \
	  assert all(name in text for name in names); \
	  text = text.replace(names[0], "- SWAP_A ").replace(names[1], names[0]).replace("- SWAP_A ", names[1]); \
	  open(sys.argv[2], "w").write(text)' $(FINAL_DEF) $(FAIL_DIR)/halves.def
	$(call expect_failure,$@,$(FAIL_DIR)/halves.log,FAIL macros .* are not halves of one memory,$(MEMORIES_FLOORPLAN_CHECK) --def $(FAIL_DIR)/halves.def)
	python3 -c 'import sys; text = open(sys.argv[1]).read(); \
	  text = text.replace("- lkp_ref[0] ", "- SWAP_A ").replace("- lkp_ref[1] ", "- lkp_ref[0] ").replace("- SWAP_A ", "- lkp_ref[1] "); \
	  open(sys.argv[2], "w").write(text)' $(FINAL_DEF) $(FAIL_DIR)/pins.def
	$(call expect_failure,$@,$(FAIL_DIR)/pins.log,FAIL pins on the west edge differ,$(MEMORIES_FLOORPLAN_CHECK) --def $(FAIL_DIR)/pins.def)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text = re.sub(r"(- g_copy\\\[0\\\]\.u_copy\.g_quarter\\\[3\\\]\.u_ram fakeram\S+ .*?\( (\d+) )(\d+)", \
	    lambda m: m.group(1) + str(int(m.group(3)) - 2016), text, count=1, flags=re.S); open(sys.argv[2], "w").write(text)' \
	  $(FINAL_DEF) $(FAIL_DIR)/column.def
	$(call expect_failure,$@,$(FAIL_DIR)/column.log,FAIL the macro column at x 115.830 um spans,$(MEMORIES_FLOORPLAN_CHECK) --def $(FAIL_DIR)/column.def)
	sed -e 's/^set utilization .*/set utilization 0.40/' -e 's/^source .*//' memories/settings.tcl > $(FAIL_DIR)/utilization_settings.tcl
	$(call expect_failure,$@,$(FAIL_DIR)/utilization.log,FAIL placed utilization,python3 scripts/check_floorplan.py \
	  --settings $(FAIL_DIR)/utilization_settings.tcl $(wordlist 5,100,$(MEMORIES_FLOORPLAN_CHECK)) --def $(FINAL_DEF))
	{ echo 'set signal_layers M2-M8'; sed 's/^source .*//' memories/settings.tcl; } > $(FAIL_DIR)/layers_settings.tcl
	$(call expect_failure,$@,$(FAIL_DIR)/layers.log,FAIL signal_layers M2-M8 leave M1 to M7,python3 scripts/check_floorplan.py \
	  --settings $(FAIL_DIR)/layers_settings.tcl $(wordlist 5,100,$(MEMORIES_FLOORPLAN_CHECK)) --def $(FINAL_DEF))

# SRAM LEADS AFTER THE CLOCK TREE
# The floor is held on the tree stage's database too, before routing and hold repair
.PHONY: memories-sram-lead-cts
memories-sram-lead-cts:
	$(call timing_check,scripts/sram_leads.tcl,$(MEMORIES_FLOW)/cts.odb,$(SDC_FUNC),$(CHECKS_DIR)/sram_leads_cts.txt)

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.7
# Release 1.4's own checks on the derivative's layout at 1.0 ns, with release 1.5's outline and the
# derivative's starting utilization, the floorplan check of the final layout, the SRAM lead floor
# after the clock tree as well as on the final layout, the spare check, and the wrapper test, SRAM
# gating and reset lengths of its RTL
MEMORIES_CHECKS_DIR := $(MEMORIES_DIR)/checks
MEMORIES_KIT_CELLS := $(MEMORIES_CHECKS_DIR)/cells/kit_cells.v
MEMORIES_START_UTILIZATION := 0.537
MEMORIES_CHECK_VARS = FINAL_DEF=$(MEMORIES_FLOW)/final/kde_engine.def FINAL_DB=$(MEMORIES_FLOW)/eco.odb \
                     FINAL_NETLIST=$(MEMORIES_FLOW)/final/kde_engine.v SCAN_CHAINS=$(MEMORIES_FLOW)/scan_chains.json \
                     START_DEF=$(MEMORIES_FLOW)/floorplan.def START_NETLIST=$(MEMORIES_FLOW)/synth/kde_engine.v \
                     OUTLINE_UTILIZATION=$(MEMORIES_START_UTILIZATION) OWN_EXTRA_FAILURE_TESTS=check-outline-start-fails \
                     CHECKS_DIR=$(MEMORIES_CHECKS_DIR) CHECK_RTL='$(MEMORIES_RTL)' CHECK_SDC_FUNC=$(SDC_FUNC) \
                     CHECK_MODELS='$(MEMORIES_MODELS) tb/cells/asap7_cells.v $(MEMORIES_KIT_CELLS)' \
                     CHECK_LEFS='$(CHECK_LEFS) $(MEMORIES_LEFS)' \
                     OWN_CHECKS='$(OWN_CHECKS) memories-hold-buffer-limit memories-sram-lead-floor memories-sram-lead-cts \
                       memories-floorplan-final memories-spare-check memories-wrapper-test memories-sram-gating memories-reset-length \
                       memories-grants'

.PHONY: memories-own-checks memories-own-checks-fail
memories-own-checks:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(MEMORIES_KIT_CELLS) CHECKS_DIR=$(MEMORIES_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(MEMORIES_CHECK_VARS)

memories-own-checks-fail:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(MEMORIES_KIT_CELLS) CHECKS_DIR=$(MEMORIES_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-fail $(MEMORIES_CHECK_VARS)

# Thirty buffers in front of one count bank's clock pin on the tree stage's database
.PHONY: memories-sram-lead-cts-fails
memories-sram-lead-cts-fails: FAIL_DIR = $(MEMORIES_CHECKS_DIR)/fail
memories-sram-lead-cts-fails:
	$(call damage_database,$(MEMORIES_FLOW)/cts.odb,$(FAIL_DIR)/sram_leads_cts.odb,^g_set\[0\]\.g_bank\[0\]\.u_bank\.g_half\[1\]\.u_ram$$,clk)
	$(call expect_failure,$@,$(FAIL_DIR)/sram_leads_cts.log,FAIL ss: .* leads its drivers by,DATABASE=$(FAIL_DIR)/sram_leads_cts.odb \
	  SDC=$(SDC_FUNC) TABLE=$(FAIL_DIR)/sram_leads_cts.txt $(PNR) scripts/sram_leads.tcl)

# HOLD BUFFERS AND SRAM LEADS ON THE FINAL LAYOUT
# The checks of release 1.4 on the final netlist and database; their failure tests damage release
# 1.7's own files
.PHONY: memories-hold-buffer-limit memories-hold-buffer-limit-fails memories-sram-lead-floor memories-sram-lead-floor-fails
memories-hold-buffer-limit memories-sram-lead-floor: CHECKS_DIR = $(MEMORIES_CHECKS_DIR)
memories-hold-buffer-limit: FINAL_NETLIST = $(MEMORIES_FLOW)/final/kde_engine.v
memories-hold-buffer-limit: hold-buffer-limit

memories-sram-lead-floor: FINAL_DB = $(MEMORIES_FLOW)/eco.odb
memories-sram-lead-floor: CHECK_SDC_FUNC = $(SDC_FUNC)
memories-sram-lead-floor: sram-lead-floor

memories-hold-buffer-limit-fails memories-sram-lead-floor-fails: FAIL_DIR = $(MEMORIES_CHECKS_DIR)/fail

# The repair buffers of the final netlist renamed as hold buffers
memories-hold-buffer-limit-fails:
	@mkdir -p $(FAIL_DIR)
	sed -E 's/^(\s*\S+ )rebuffer([0-9]+ \()/\1hold_rebuffer\2/' $(MEMORIES_FLOW)/final/kde_engine.v > $(FAIL_DIR)/hold_buffers.v
	$(call expect_failure,$@,$(FAIL_DIR)/hold_buffers.log,FAIL hold buffers,python3 scripts/hold_buffers.py \
	  $(FAIL_DIR)/hold_buffers.v --lef $(filter %_1x_220121a.lef,$(CHECK_LEFS)) $(MEMORIES_LEFS) \
	  --max $(LP_HOLD_BUFFER_GOAL))

# Thirty buffers in front of one lookup copy's clock pin on the final database
memories-sram-lead-floor-fails:
	$(call damage_database,$(MEMORIES_FLOW)/eco.odb,$(FAIL_DIR)/sram_leads_final.odb,^g_copy\[1\]\.u_copy\.g_quarter\[2\]\.u_ram$$,clk)
	$(call expect_failure,$@,$(FAIL_DIR)/sram_leads_final.log,FAIL ss: .* leads its drivers by,DATABASE=$(FAIL_DIR)/sram_leads_final.odb \
	  SDC=$(SDC_FUNC) TABLE=$(FAIL_DIR)/sram_leads_final.txt $(PNR) scripts/sram_leads.tcl)

# WORST PATHS OF THE FINAL LAYOUT
# A report for the run record, read from the final database with the parasitics of the other timing
# checks (FINAL_SPEF_SS and FINAL_SPEF_FF, or else extracted in the session)
.PHONY: memories-worst-paths
memories-worst-paths: CHECKS_DIR = $(MEMORIES_CHECKS_DIR)
memories-worst-paths: FINAL_DB = $(MEMORIES_FLOW)/eco.odb
memories-worst-paths: CHECK_SDC_FUNC = $(SDC_FUNC)
memories-worst-paths: worst-paths

# SPARE CHECK
MEMORIES_SPARE_VARS = SPARE_DEF=$(MEMORIES_FLOW)/final/kde_engine.def SPARE_CHAINS=$(MEMORIES_FLOW)/scan_chains.json \
                     SPARE_CHECKS=$(MEMORIES_CHECKS_DIR)/spares CHECK_LEFS='$(CHECK_LEFS) $(MEMORIES_LEFS)' \
                     SPARE_MERGE_GAP=$(MEMORIES_COLUMN_MERGE_GAP)
# Set 1 and lane 0's copy, whose halos meet, count as one macro column
MEMORIES_COLUMN_MERGE_GAP := 4.0
memories-spare-check-placed: CHECK_LEFS += $(MEMORIES_LEFS)
memories-spare-check-placed: SPARE_MERGE_GAP = $(MEMORIES_COLUMN_MERGE_GAP)

.PHONY: memories-spare-check memories-spare-check-fails memories-spare-check-placed
memories-spare-check:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spare-check $(MEMORIES_SPARE_VARS)

memories-spare-check-fails:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spare-check-fails $(MEMORIES_SPARE_VARS)

memories-spare-check-placed: $(MEMORIES_FLOW)/placed.def
	@mkdir -p $(MEMORIES_CHECKS_DIR)/spares
	$(SPARE_CHECK) --def $(MEMORIES_FLOW)/placed.def --table $(MEMORIES_CHECKS_DIR)/spares/placed.txt

# CHECKS OF RELEASE 1.7 IN CI
# Release 1.7's function groups, wrapper test, SRAM gating and reset lengths on its RTL, and its flow
# through placement with the equivalence of its placed netlist, the early sign-off run on it, and its
# floorplan, scan and spare checks take the place of release 1.5's RTL checks and of release 1.2's flow.
.PHONY: signoff-lock-memories memories-equivalence memories-early memories-ci
signoff-lock-memories:
	signoff run signoff/kde_engine_memories.toml --only lock --out $(MEMORIES_DIR)/lock

memories-equivalence: $(MEMORIES_FLOW)/placed.def
	$(call equivalence,$(MEMORIES_FLOW)/equivalence,$(MEMORIES_FLOW)/placed_noscan.v,$(MEMORIES_FLOW)/synth/hints,$(abspath $(MEMORIES_RTL)),$(SMOOTH_WIDTH),$(MEMORIES_SS_LIBS))

memories-early: $(MEMORIES_FLOW)/placed.def
	signoff run signoff/kde_engine_memories.toml --early $(MEMORIES_FLOW)/placed.def

memories-ci: signoff-lock-memories memories-function memories-place memories-equivalence memories-early memories-check-floorplan \
             memories-spare-check-placed memories-wrapper-test memories-sram-gating memories-reset-length

# HAND-OFF VIEWS OF RELEASE 1.7
# The release's view targets on the derivative's layout. With RELEASE at 1.7, the default, make
# handoff and handoff-fails come here.
.PHONY: memories-handoff memories-handoff-fails
memories-handoff: $(MEMORIES_FLOW)/final/kde_engine.gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff FLOW_DIR=$(MEMORIES_FLOW) HANDOFF_SUBMAKE=1 HANDOFF_SETTINGS=memories/settings.tcl \
	  -o $(MEMORIES_FLOW)/eco.odb -o $(MEMORIES_FLOW)/final/kde_engine.gds -o $(MEMORIES_FLOW)/floorplan.odb -o $(MEMORIES_FLOW)/placed.def

memories-handoff-fails: memories-handoff
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-fails FLOW_DIR=$(MEMORIES_FLOW) HANDOFF_SUBMAKE=1 HANDOFF_SETTINGS=memories/settings.tcl \
	  -o $(MEMORIES_FLOW)/eco.odb -o $(MEMORIES_FLOW)/final/kde_engine.gds -o $(MEMORIES_FLOW)/floorplan.odb -o $(MEMORIES_FLOW)/placed.def

ifeq ($(RELEASE)-$(HANDOFF_DIR),2.2-)
.PHONY: handoff handoff-fails
handoff: memories-handoff
handoff-fails: memories-handoff-fails
endif

# ABSTRACT AGAINST RELEASE 1.5
# The abstract must equal release 1.5's in size, pin names, shapes, places, layers and order, supply
# stripes included; a copy with two pins of one edge swapped must fail
.PHONY: memories-abstract-compare memories-abstract-compare-fails
memories-abstract-compare: align-handoff memories-handoff
	python3 scripts/compare_abstracts.py $(ALIGN_LAYOUT)/handoff/kde_engine.lef $(MEMORIES_FLOW)/handoff/kde_engine.lef

memories-abstract-compare-fails: align-handoff memories-handoff
	@mkdir -p $(MEMORIES_CHECKS_DIR)/fail
	python3 -c 'import sys; t=open(sys.argv[1]).read(); \
	  t=t.replace("PIN lkp_ref[0]\n", "PIN SWAP_A\n").replace("PIN lkp_ref[1]\n", "PIN lkp_ref[0]\n").replace("PIN SWAP_A\n", "PIN lkp_ref[1]\n"); \
	  t=t.replace("END lkp_ref[0]\n", "END SWAP_A\n").replace("END lkp_ref[1]\n", "END lkp_ref[0]\n").replace("END SWAP_A\n", "END lkp_ref[1]\n"); \
	  open(sys.argv[2], "w").write(t)' $(MEMORIES_FLOW)/handoff/kde_engine.lef $(MEMORIES_CHECKS_DIR)/fail/abstract.lef
	$(call expect_failure,$@,$(MEMORIES_CHECKS_DIR)/fail/abstract.log,FAIL pin lkp_ref\[0\] differs,python3 scripts/compare_abstracts.py \
	  $(ALIGN_LAYOUT)/handoff/kde_engine.lef $(MEMORIES_CHECKS_DIR)/fail/abstract.lef)

# LAYOUT PICTURE FOR THE RUN RECORD AND THE README
# runs/release_2_2_layout.png is generated by this target from release 2.2's final layout, with the
# spare cells in red (runs/memories_layout.png is release 1.7's, from commit 07a124b)
.PHONY: memories-picture
memories-picture: $(MEMORIES_FLOW)/final/kde_engine.gds
	python3 scripts/spare_picture.py --def $(MEMORIES_FLOW)/final/kde_engine.def --lef $(CHECK_LEFS) $(MEMORIES_LEFS) --out runs/release_2_2_layout.png

# PIN MAP OF THE INTEGRATION NOTES
# Release 1.7's pin map, written from its final layout, must equal the one of releases 1.0 to 1.5 in
# the integration notes but for its header line
.PHONY: memories-pin-map
memories-pin-map: $(MEMORIES_FLOW)/final/kde_engine.gds
	@mkdir -p $(MEMORIES_CHECKS_DIR)
	python3 scripts/pin_map.py $(MEMORIES_FLOW)/final/kde_engine.def --lef $(PIN_MAP_LEF) --out $(MEMORIES_CHECKS_DIR)/integration_pins.rst
	diff <(tail -n +2 doc/integration_pins.rst) <(tail -n +2 $(MEMORIES_CHECKS_DIR)/integration_pins.rst)
	@echo "release 1.7's pin map equals that of releases 1.0 to 1.5"


# Release 1.6's pin map, whose pins have places of their own, must fail the comparison
.PHONY: memories-pin-map-fails
memories-pin-map-fails: $(COMPACT_FLOW)/final/kde_engine.gds
	@mkdir -p $(MEMORIES_CHECKS_DIR)/fail
	python3 scripts/pin_map.py $(COMPACT_FLOW)/final/kde_engine.def --lef $(PIN_MAP_LEF) --out $(MEMORIES_CHECKS_DIR)/fail/integration_pins.rst
	$(call expect_failure,$@,$(MEMORIES_CHECKS_DIR)/fail/pin_map.log,^[<>],diff <(tail -n +2 doc/integration_pins.rst) <(tail -n +2 $(MEMORIES_CHECKS_DIR)/fail/integration_pins.rst))
