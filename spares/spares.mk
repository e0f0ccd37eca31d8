# SPARE CELLS (RELEASE 1.4)
# Release 1.3's synthesized netlist and floorplan, laid out again with spare groups placed among the
# logic, in a build folder of its own. Release 1.3's sources, constraints and settings apply.
SPARES_DIR ?= build/spares
SPARES_FLOW := $(SPARES_DIR)/flow
SPARES_STAMPS := $(SPARES_DIR)/stamps
# A later release that runs this flow may name settings of its own, read over these
SPARES_FLOW_SETTINGS ?= spares/settings.tcl
SPARES_EXTRA_SCRIPTS ?=
SPARES_ENV := FLOW_OUT=$(SPARES_FLOW) SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=$(SPARES_FLOW_SETTINGS)
SPARES_SETTINGS := spares/settings.tcl spares/groups.tcl $(FAST_SETTINGS) $(SPARES_EXTRA_SCRIPTS)
SPARES_BACK_SCRIPTS := $(FAST_BACK_SCRIPTS) spares/settings.tcl spares/groups.tcl spares/tree_hooks.tcl $(SPARES_EXTRA_SCRIPTS)

# $(1) stage name, $(2) script, $(3) log
define spares_stage
	$(SPARES_ENV) /usr/bin/time -f "$(1) %e s" $(PNR) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3)
endef

.PHONY: spares-floorplan spares-netlist spares-place spares-stitch spares-cts spares-route spares-eco spares-final
spares-floorplan: $(SPARES_FLOW)/floorplan.odb
spares-netlist: $(SPARES_FLOW)/netlist_spares.v
spares-place: $(SPARES_FLOW)/placed.def
spares-stitch: $(SPARES_FLOW)/stitched.odb
spares-cts: $(SPARES_FLOW)/cts.odb
spares-route: $(SPARES_FLOW)/route.odb
spares-eco: $(SPARES_FLOW)/eco.odb
spares-final: $(SPARES_FLOW)/final/kde_engine.gds $(SPARES_FLOW)/netlist_spares.v

# Release 1.3's floorplan and synthesized netlist, copied
$(SPARES_STAMPS)/floorplan.hash: $(FAST_FLOW)/floorplan.odb FORCE
	$(call stamp,$(FAST_FLOW)/floorplan.odb $(FAST_FLOW)/synth/kde_engine.v,)

$(SPARES_FLOW)/floorplan.odb: $(SPARES_STAMPS)/floorplan.hash
	rm -rf $(SPARES_FLOW)/synth && mkdir -p $(SPARES_FLOW)/synth
	cp -r $(FAST_FLOW)/synth/. $(SPARES_FLOW)/synth/
	cp $(FAST_FLOW)/floorplan.odb $@

# The reference netlist of the equivalence check: the floorplan's netlist with the spare groups
$(SPARES_STAMPS)/netlist.hash: $(SPARES_FLOW)/floorplan.odb FORCE
	$(call stamp,$< spares/netlist.tcl spares/create.tcl $(SPARES_SETTINGS) tools/tools.mk,)

$(SPARES_FLOW)/netlist_spares.v: $(SPARES_STAMPS)/netlist.hash
	$(call spares_stage,netlist,spares/netlist.tcl,$(SPARES_FLOW)/netlist.log)

$(SPARES_STAMPS)/place.hash: $(SPARES_FLOW)/floorplan.odb FORCE
	$(call stamp,$< spares/place.tcl spares/create.tcl flow/reports.tcl $(SPARES_SETTINGS) $(FAST_SDC_FILES) tools/tools.mk,)

$(SPARES_FLOW)/placed.def: $(SPARES_STAMPS)/place.hash
	$(call spares_stage,place,spares/place.tcl,$(SPARES_FLOW)/place.log)

$(SPARES_STAMPS)/stitch.hash: $(SPARES_FLOW)/placed.def FORCE
	$(call stamp,$(SPARES_FLOW)/placed.odb flow/scan_stitch.tcl flow/back_scan.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

# The clock-tree stage wires the chains again and writes the chain record over the stitch's, so it
# runs again whenever the stitch does
$(SPARES_FLOW)/stitched.odb: $(SPARES_STAMPS)/stitch.hash
	rm -f $(SPARES_STAMPS)/cts.hash
	$(call spares_stage,stitch,flow/scan_stitch.tcl,$(SPARES_FLOW)/stitch.log)

$(SPARES_STAMPS)/cts.hash: $(SPARES_FLOW)/stitched.odb FORCE
	$(call stamp,$< lp/cts.tcl flow/back_scan.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(SPARES_FLOW)/cts.odb: $(SPARES_STAMPS)/cts.hash
	$(call spares_stage,cts,lp/cts.tcl,$(SPARES_FLOW)/cts.log)

$(SPARES_STAMPS)/route.hash: $(SPARES_FLOW)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(SPARES_FLOW)/route.odb: $(SPARES_STAMPS)/route.hash
	$(call spares_stage,route,flow/route.tcl,$(SPARES_FLOW)/route.log)

$(SPARES_STAMPS)/eco.hash: $(SPARES_FLOW)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/settings_eco.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,$(ECO_HOLD_OPTIONS))

$(SPARES_FLOW)/eco.odb: SPARES_ENV += ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'
$(SPARES_FLOW)/eco.odb: $(SPARES_STAMPS)/eco.hash
	$(call spares_stage,eco,flow/eco.tcl,$(SPARES_FLOW)/eco.log)

$(SPARES_STAMPS)/final.hash: $(SPARES_FLOW)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/back_stream.py flow/back_check_chains.tcl $(SPARES_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(SPARES_FLOW)/final/kde_engine.gds: $(SPARES_STAMPS)/final.hash
	$(call spares_stage,final,flow/finish.tcl,$(SPARES_FLOW)/finish.log)

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.4
# Release 1.3's own checks on release 1.4's layout, with the spare check on top. The checks that
# read only release 1.3's RTL (the four-state check of the RTL, SRAM gating and reset lengths) run in
# release 1.3's set alone.
SPARES_CHECKS_DIR := $(SPARES_DIR)/checks
SPARES_KIT_CELLS := $(SPARES_CHECKS_DIR)/cells/kit_cells.v
SPARES_CHECK_VARS = FINAL_DEF=$(SPARES_FLOW)/final/kde_engine.def FINAL_DB=$(SPARES_FLOW)/eco.odb \
                    FINAL_NETLIST=$(SPARES_FLOW)/final/kde_engine.v SCAN_CHAINS=$(SPARES_FLOW)/scan_chains.json \
                    CHECKS_DIR=$(SPARES_CHECKS_DIR) CHECK_RTL='$(FAST_RTL)' CHECK_SDC_FUNC=$(FAST_SDC_FUNC) \
                    CHECK_MODELS='$(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(SPARES_KIT_CELLS)' \
                    OWN_CHECKS='$(filter-out xcheck,$(OWN_CHECKS)) hold-buffer-limit sram-lead-floor spare-check'

.PHONY: spares-own-checks spares-own-checks-fail
spares-own-checks:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(SPARES_KIT_CELLS) CHECKS_DIR=$(SPARES_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(SPARES_CHECK_VARS)

spares-own-checks-fail:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(SPARES_KIT_CELLS) CHECKS_DIR=$(SPARES_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-fail $(SPARES_CHECK_VARS)

include spares/check.mk

# CHECKS OF RELEASE 1.4 IN CI
# Release 1.4 has release 1.3's RTL and constraints, whose SRAM gating and reset-length checks run
# once, in release 1.3's targets. Release 1.4's flow through placement, equivalence of its placed
# netlist, the early sign-off run on it, and the floorplan, scan and spare checks take the place of
# release 1.3's, and serve release 1.5 as well, which changes this layout in metal alone.
.PHONY: signoff-lock-spares spares-equivalence spares-early spares-check-floorplan spares-ci
signoff-lock-spares:
	signoff run signoff/kde_engine_spares.toml --only lock

spares-equivalence: $(SPARES_FLOW)/placed.def
	$(call equivalence,$(SPARES_FLOW)/equivalence,$(SPARES_FLOW)/placed_noscan.v,$(FAST_FLOW)/synth/hints,$(abspath $(FAST_RTL)),$(SMOOTH_WIDTH),$(SS_LIBS))

spares-early: $(SPARES_FLOW)/placed.def
	signoff run signoff/kde_engine_spares.toml --early $(SPARES_FLOW)/placed.def

spares-check-floorplan: $(SPARES_FLOW)/placed.def
	python3 scripts/check_floorplan.py --def $(SPARES_FLOW)/placed.def --settings flow/settings.tcl \
	  --lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

spares-ci: signoff-lock-spares spares-place spares-equivalence spares-early spares-check-floorplan spare-check-placed

# METAL-ONLY REHEARSAL
# On a copy of release 1.4's routed database, never released and outside CI: the change of
# spares/rehearsal.tcl, streamed out by the finish stage, judged by its own sign-off configuration
# (frozen base layers, DRC, LVS and timing), and simulated at gate level, where the spare flop must
# follow its register and must not on release 1.4's own netlist
REHEARSAL_DIR := $(SPARES_DIR)/rehearsal
REHEARSAL_ENV := FLOW_OUT=$(REHEARSAL_DIR) SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=spares/settings.tcl

.PHONY: spares-rehearsal spares-rehearsal-layout
spares-rehearsal-layout: $(SPARES_FLOW)/final/kde_engine.gds
	rm -rf $(REHEARSAL_DIR) && mkdir -p $(REHEARSAL_DIR)
	cp $(SPARES_FLOW)/scan_chains.json $(REHEARSAL_DIR)/
	$(REHEARSAL_ENV) RELEASE_DB=$(SPARES_FLOW)/eco.odb /usr/bin/time -f "rehearsal %e s" $(PNR) spares/rehearsal.tcl \
	  > $(REHEARSAL_DIR)/rehearsal.log 2>&1 || { tail -20 $(REHEARSAL_DIR)/rehearsal.log; exit 1; }
	$(REHEARSAL_ENV) /usr/bin/time -f "final %e s" $(PNR) flow/finish.tcl > $(REHEARSAL_DIR)/finish.log 2>&1 \
	  || { tail -20 $(REHEARSAL_DIR)/finish.log; exit 1; }
	cat $(REHEARSAL_DIR)/rehearsal.txt

spares-rehearsal: spares-rehearsal-layout
	signoff run signoff/kde_engine_spares_rehearsal.toml --only frozen,drc,lvs,timing --out $(REHEARSAL_DIR)/signoff \
	  > $(REHEARSAL_DIR)/signoff.log 2>&1 || { tail -30 $(REHEARSAL_DIR)/signoff.log; exit 1; }
	tail -3 $(REHEARSAL_DIR)/signoff.log
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spares-rehearsal-sim
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spares-rehearsal-sim-fails
include spares/rehearsal_sim.mk

# HAND-OFF VIEWS OF RELEASE 1.4
# The release's view targets on release 1.4's layout, with release 1.3's constraints. With RELEASE at
# 1.4, the default, make handoff and handoff-fails come here.
.PHONY: spares-handoff spares-handoff-fails
spares-handoff: $(SPARES_FLOW)/final/kde_engine.gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff FLOW_DIR=$(SPARES_FLOW) HANDOFF_SUBMAKE=1 SDC_FUNC=$(FAST_SDC_FUNC) \
	  SDC_FILES='$(FAST_SDC_FILES)' -o $(SPARES_FLOW)/eco.odb -o $(SPARES_FLOW)/final/kde_engine.gds

spares-handoff-fails: spares-handoff
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-fails FLOW_DIR=$(SPARES_FLOW) HANDOFF_SUBMAKE=1 SDC_FUNC=$(FAST_SDC_FUNC) \
	  SDC_FILES='$(FAST_SDC_FILES)' -o $(SPARES_FLOW)/eco.odb -o $(SPARES_FLOW)/final/kde_engine.gds

ifeq ($(RELEASE)-$(HANDOFF_DIR),1.4-)
.PHONY: handoff handoff-fails
handoff: spares-handoff
handoff-fails: spares-handoff-fails
endif

# ABSTRACT AGAINST RELEASE 1.3
# Release 1.4 drops in for release 1.3 only with the same size and pins
.PHONY: spares-abstract-compare spares-abstract-compare-fails
spares-abstract-compare:
	python3 scripts/compare_abstracts.py $(FAST_FLOW)/handoff/kde_engine.lef $(SPARES_FLOW)/handoff/kde_engine.lef

spares-abstract-compare-fails:
	@mkdir -p $(SPARES_CHECKS_DIR)/fail
	awk '/^ *PIN scan_in\[0\]/ { moved = 1 } moved && $$1 == "RECT" { $$2 = $$2 + 1; $$4 = $$4 + 1; moved = 0 } { print }' \
	  $(SPARES_FLOW)/handoff/kde_engine.lef > $(SPARES_CHECKS_DIR)/fail/abstract.lef
	$(call expect_failure,$@,$(SPARES_CHECKS_DIR)/fail/abstract.log,FAIL pin scan_in\[0\] differs,python3 scripts/compare_abstracts.py \
	  $(FAST_FLOW)/handoff/kde_engine.lef $(SPARES_CHECKS_DIR)/fail/abstract.lef)

# LAYOUT PICTURE FOR THE RUN RECORD
# runs/spares_layout.png is generated by this target from release 1.4's final layout, with the
# spare cells in red
.PHONY: spares-picture
spares-picture: $(SPARES_FLOW)/final/kde_engine.gds
	python3 scripts/spare_picture.py --def $(SPARES_FLOW)/final/kde_engine.def --lef $(CHECK_LEFS) --out runs/spares_layout.png
