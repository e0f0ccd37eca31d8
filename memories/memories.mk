# MEMORY DERIVATIVE (RELEASE 1.7)
# Release 1.5's patched sources with memories/rtl.patch, which builds each count bank from two
# fakeram7_128x64 macros and each lookup copy from four fakeram7_256x32 macros, synthesized at
# clk_core 1.0 ns and laid out from synthesis in release 1.5's outline with release 1.5's pins, with
# release 1.4's spare groups and tree stage, in a build folder of its own
MEMORIES_DIR ?= build/memories
MEMORIES_SRC := $(MEMORIES_DIR)/src
MEMORIES_FLOW := $(MEMORIES_DIR)/flow
MEMORIES_STAMPS := $(MEMORIES_DIR)/stamps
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
$(MEMORIES_STAMPS)/sources.hash: $(ALIGN_SRC)/applied FORCE
	$(call stamp,$(MEMORIES_PATCHES) $(ALIGN_DIR)/stamps/sources.hash $(ALIGN_PATCHES),)

$(MEMORIES_SRC)/applied: $(MEMORIES_STAMPS)/sources.hash
	rm -rf $(MEMORIES_SRC) && mkdir -p $(MEMORIES_SRC)
	cd $(ALIGN_SRC) && cp -r --parents rtl tb model tests $(abspath $(MEMORIES_SRC))/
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

$(MEMORIES_FLOW)/route.odb: $(MEMORIES_STAMPS)/route.hash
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


# STATIC IR DROP ON THE PLACED LAYOUT
# The router's drop analysis on the placed layout with 3 mW on each macro as its own power and the
# cells at one flat activity that gives the rest of the power goal, and the same analysis on release
# 1.2's placed layout with its 10 macros at 3 mW and its sign-off power (63.84 mW), whose sign-off drop
# is known (2.31 %). The estimate scales that drop by the larger of the ratios of the worst nodes, of
# the 99.9th percentiles, and of the worst macro pin to release 1.2's 99.9th percentile.
MEMORIES_IR_DIR := $(MEMORIES_DIR)/ir_estimate
MEMORIES_IR_MACRO_MW := 3
MEMORIES_IR_CELL_MW := 37.5
RELEASE_1_2_IR_CELL_MW := 33.84

.PHONY: memories-ir-estimate
memories-ir-estimate: $(MEMORIES_FLOW)/placed.def $(LP_FLOW)/placed.def
	@mkdir -p $(MEMORIES_IR_DIR)/release_1_2/reports
	cp $(LP_FLOW)/placed.odb $(MEMORIES_IR_DIR)/release_1_2/
	$(MEMORIES_ENV) IR_MACRO_MW=$(MEMORIES_IR_MACRO_MW) IR_CELL_MW=$(MEMORIES_IR_CELL_MW) $(PNR) memories/ir_estimate.tcl \
	  > $(MEMORIES_IR_DIR)/memories.log 2>&1 || { tail -20 $(MEMORIES_IR_DIR)/memories.log; exit 1; }
	FLOW_OUT=$(MEMORIES_IR_DIR)/release_1_2 SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=lp/settings.tcl \
	  IR_MACRO_MW=$(MEMORIES_IR_MACRO_MW) IR_CELL_MW=$(RELEASE_1_2_IR_CELL_MW) $(PNR) memories/ir_estimate.tcl \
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
	  print("estimate %.2f %% (limit 3 %%)" % (max(ratios.values()) * float(sys.argv[3])))' \
	  $(MEMORIES_IR_DIR)/memories.txt $(MEMORIES_IR_DIR)/release_1_2.txt $(RELEASE_1_2_IR_PCT) | tee $(MEMORIES_IR_DIR)/estimate.txt

include memories/rtl_checks.mk
