# 1.1 GHZ SPEED GRADE (RELEASE 1.3)
# Release 1.3 is release 1.2's patched sources, with the patches in fast/ applied after eco/ and lp/,
# laid out from synthesis at a clk_core period of 0.909 ns in a build folder of its own. It starts
# from release 1.2's floorplan, pins and power grid.
FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(sort $(wildcard fast/*.patch))
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["files"]))')
FAST_SDC_FUNC := constraints/kde_engine_fast.func.sdc
FAST_SDC_FILES := $(FAST_SDC_FUNC) constraints/kde_engine.shared.sdc $(SDC_SHIFT)

.PHONY: fast-sources
fast-sources: $(FAST_SRC)/applied

# The copy is made afresh whenever release 1.2's sources or a patch of release 1.3 change in content
$(FAST_DIR)/stamps/sources.hash: $(LP_SRC)/applied FORCE
	$(call stamp,$(FAST_PATCHES) $(LP_DIR)/stamps/sources.hash $(LP_PATCHES),)

$(FAST_SRC)/applied: $(FAST_DIR)/stamps/sources.hash
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cd $(LP_SRC) && cp -r --parents rtl tb model tests $(abspath $(FAST_SRC))/
	for patch in $(FAST_PATCHES); do \
	  patch -d $(FAST_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@

# FLOW OF RELEASE 1.3
# Release 1.2's stage scripts at the new period, with the settings in fast/
FAST_FLOW := $(FAST_DIR)/flow
FAST_STAMPS := $(FAST_DIR)/stamps
FAST_ENV := FLOW_OUT=$(FAST_FLOW) SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) FLOW_SETTINGS=fast/settings.tcl
FAST_SETTINGS := fast/settings.tcl lp/settings.tcl flow/settings.tcl flow/checks.tcl
FAST_BACK_SCRIPTS := $(BACK_SCRIPTS) fast/settings.tcl lp/settings.tcl

# $(1) stage name, $(2) script, $(3) log
define fast_stage
	$(FAST_ENV) /usr/bin/time -f "$(1) %e s" $(PNR) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3)
endef

.PHONY: fast-synth fast-floorplan fast-place fast-stitch fast-cts fast-route fast-eco fast-final
fast-synth: $(FAST_FLOW)/synth/kde_engine.v
fast-floorplan: $(FAST_FLOW)/floorplan.odb
fast-place: $(FAST_FLOW)/placed.def
fast-stitch: $(FAST_FLOW)/stitched.odb
fast-cts: $(FAST_FLOW)/cts.odb
fast-route: $(FAST_FLOW)/route.odb
fast-eco: $(FAST_FLOW)/eco.odb
fast-final: $(FAST_FLOW)/final/kde_engine.gds

$(FAST_STAMPS)/synth.hash: $(FAST_SRC)/applied FORCE
	$(call stamp,$(FAST_RTL) $(SYNTH_SCRIPT) tools/tools.mk $(FAST_SDC_FILES),$(SMOOTH_WIDTH))

$(FAST_FLOW)/synth/kde_engine.v: $(FAST_STAMPS)/synth.hash
	rm -rf $(FAST_FLOW)/synth && mkdir -p $(FAST_FLOW)/synth
	/usr/bin/time -f "synth %e s" $(SYNTH) $(SYNTH_SCRIPT) flat $(FAST_FLOW)/synth $(FAST_SDC_FUNC) $(SMOOTH_WIDTH) $(FAST_RTL) \
	  > $(FAST_FLOW)/synth.log 2>&1 || { tail -20 $(FAST_FLOW)/synth.log; exit 1; }
	tail -1 $(FAST_FLOW)/synth.log

$(FAST_STAMPS)/floorplan.hash: $(FAST_FLOW)/synth/kde_engine.v FORCE
	$(call stamp,$< lp/floorplan.tcl lp/release_1_1_floorplan.tcl flow/macros.tcl flow/power.tcl flow/scan_swap.tcl \
	  flow/regions.tcl $(FAST_SETTINGS) $(FAST_SDC_FILES) tools/tools.mk,)

$(FAST_FLOW)/floorplan.odb: FAST_ENV += NETLIST=$(FAST_FLOW)/synth/kde_engine.v
$(FAST_FLOW)/floorplan.odb: $(FAST_STAMPS)/floorplan.hash
	$(call fast_stage,floorplan,lp/floorplan.tcl,$(FAST_FLOW)/floorplan.log)

$(FAST_STAMPS)/place.hash: $(FAST_FLOW)/floorplan.odb FORCE
	$(call stamp,$< lp/place.tcl flow/reports.tcl $(FAST_SETTINGS) $(FAST_SDC_FILES) tools/tools.mk,)

$(FAST_FLOW)/placed.def: $(FAST_STAMPS)/place.hash
	$(call fast_stage,place,lp/place.tcl,$(FAST_FLOW)/place.log)

$(FAST_STAMPS)/stitch.hash: $(FAST_FLOW)/placed.def FORCE
	$(call stamp,$(FAST_FLOW)/placed.odb flow/scan_stitch.tcl flow/back_scan.tcl $(FAST_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(FAST_FLOW)/stitched.odb: $(FAST_STAMPS)/stitch.hash
	$(call fast_stage,stitch,flow/scan_stitch.tcl,$(FAST_FLOW)/stitch.log)

$(FAST_STAMPS)/cts.hash: $(FAST_FLOW)/stitched.odb FORCE
	$(call stamp,$< lp/cts.tcl flow/back_scan.tcl $(FAST_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(FAST_FLOW)/cts.odb: $(FAST_STAMPS)/cts.hash
	$(call fast_stage,cts,lp/cts.tcl,$(FAST_FLOW)/cts.log)

$(FAST_STAMPS)/route.hash: $(FAST_FLOW)/cts.odb FORCE
	$(call stamp,$< flow/route.tcl $(FAST_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(FAST_FLOW)/route.odb: $(FAST_STAMPS)/route.hash
	$(call fast_stage,route,flow/route.tcl,$(FAST_FLOW)/route.log)

$(FAST_STAMPS)/eco.hash: $(FAST_FLOW)/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/settings_eco.tcl $(FAST_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,$(ECO_HOLD_OPTIONS))

$(FAST_FLOW)/eco.odb: FAST_ENV += ECO_HOLD_OPTIONS='$(ECO_HOLD_OPTIONS)'
$(FAST_FLOW)/eco.odb: $(FAST_STAMPS)/eco.hash
	$(call fast_stage,eco,flow/eco.tcl,$(FAST_FLOW)/eco.log)

$(FAST_STAMPS)/final.hash: $(FAST_FLOW)/eco.odb FORCE
	$(call stamp,$< flow/finish.tcl flow/back_stream.py flow/back_check_chains.tcl $(FAST_BACK_SCRIPTS) $(FAST_SDC_FILES) tools/tools.mk,)

$(FAST_FLOW)/final/kde_engine.gds: $(FAST_STAMPS)/final.hash
	$(call fast_stage,final,flow/finish.tcl,$(FAST_FLOW)/finish.log)

# RELEASE 1.2 AT THE NEW PERIOD
# Release 1.2's routed layout timed by the sign-off command at 0.909 ns with its extracted parasitics
# (fast/release_1_2.toml), its failing endpoints grouped by path class, and the cells on
# each failing end's worst path by threshold voltage
FAST_ANALYSIS := $(FAST_DIR)/analysis

.PHONY: fast-analysis
fast-analysis: lp-final fast-sources
	@mkdir -p $(FAST_ANALYSIS)
	signoff run fast/release_1_2.toml --only timing --out $(FAST_ANALYSIS)/timing > $(FAST_ANALYSIS)/timing.log 2>&1 || true
	grep -q '^SIGNOFF' $(FAST_ANALYSIS)/timing.log || { tail -20 $(FAST_ANALYSIS)/timing.log; exit 1; }
	DATABASE=$(LP_FLOW)/eco.odb SDC=$(FAST_SDC_FUNC) SPEF_SS=$(FAST_ANALYSIS)/timing/parasitics/SS.spef \
	  TABLE=$(FAST_ANALYSIS)/cones.tsv $(PNR) scripts/failing_cones.tcl > $(FAST_ANALYSIS)/cones.log 2>&1 \
	  || { tail -20 $(FAST_ANALYSIS)/cones.log; exit 1; }
	{ for mode in func shift; do for corner in SS FF; do \
	    python3 scripts/timing_classes.py $(FAST_ANALYSIS)/timing/timing/$$mode/$$corner/sta.tsv --check setup || exit 1; \
	    python3 scripts/timing_classes.py $(FAST_ANALYSIS)/timing/timing/$$mode/$$corner/sta.tsv --check hold || exit 1; \
	  done; done; \
	  python3 scripts/timing_classes.py $(FAST_ANALYSIS)/timing/timing/func/SS/sta.tsv --margin 10 --cones $(FAST_ANALYSIS)/cones.tsv; \
	} > $(FAST_ANALYSIS)/classes.txt
	cat $(FAST_ANALYSIS)/classes.txt

# LOOKUP GRANTS AT THE NEW PERIOD
# The workload run at 0.909 ns with a probe that prints each lkp_open grant, from which the power
# window of release 1.3 is taken (grants of frames 0 and 2)
.PHONY: fast-grants
fast-grants: fast-sources $(LP_GATING_MODELS)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) sram-activity SRAM_ACTIVITY_DIR=$(FAST_ANALYSIS)/grants \
	  ACTIVITY_RTL='$(LP_GATING_MODELS) $(FAST_RTL)' ACTIVITY_BENCH='build/eco/src/tb/kde_engine_tb.sv scripts/grant_probe.sv' \
	  ACTIVITY_RUN='+test=workload +period_ns=0.909' > $(FAST_ANALYSIS)/grants.log 2>&1 || { tail -20 $(FAST_ANALYSIS)/grants.log; exit 1; }
	grep '^GRANT' $(FAST_ANALYSIS)/grants/workload.log

# OWN CHECKS ON THE LAYOUT OF RELEASE 1.3
# Release 1.2's own checks on release 1.3's layout, timed with the constraints of the new period,
# with the same goal of at most 2,000 hold buffers, the SRAM gating check on release 1.3's RTL, the
# SRAM lead floor and the reset lengths at the new period
FAST_CHECKS_DIR := $(FAST_DIR)/checks
FAST_KIT_CELLS := $(FAST_CHECKS_DIR)/cells/kit_cells.v
FAST_CHECK_VARS = FINAL_DEF=$(FAST_FLOW)/final/kde_engine.def FINAL_DB=$(FAST_FLOW)/eco.odb \
                  FINAL_NETLIST=$(FAST_FLOW)/final/kde_engine.v SCAN_CHAINS=$(FAST_FLOW)/scan_chains.json \
                  CHECKS_DIR=$(FAST_CHECKS_DIR) CHECK_RTL='$(FAST_RTL)' CHECK_SDC_FUNC=$(FAST_SDC_FUNC) \
                  CHECK_MODELS='$(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(FAST_KIT_CELLS)' \
                  OWN_CHECKS='$(OWN_CHECKS) hold-buffer-limit fast-sram-gating sram-lead-floor fast-reset-length'

.PHONY: fast-own-checks fast-own-checks-fail
fast-own-checks:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(FAST_KIT_CELLS) CHECKS_DIR=$(FAST_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks $(FAST_CHECK_VARS)

fast-own-checks-fail:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(FAST_KIT_CELLS) CHECKS_DIR=$(FAST_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) own-checks-fail $(FAST_CHECK_VARS)

# SRAM CLOCK LEADS
# Hold at the SRAM inputs needs each macro's clock at least 35 ps at SS ahead of the registers that
# drive its inputs. Release 1.2's layout, timed at its own period, has two macros under that floor.
.PHONY: sram-lead-floor sram-lead-floor-fails
sram-lead-floor:
	$(call timing_check,scripts/sram_leads.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/sram_leads.txt)

sram-lead-floor-fails:
	$(call expect_failure,$@,$(FAIL_DIR)/sram_leads.log,FAIL ss: .* leads its drivers by,DATABASE=$(LP_FLOW)/eco.odb \
	  SDC=$(SDC_FUNC) TABLE=$(FAIL_DIR)/sram_leads.txt $(PNR) scripts/sram_leads.tcl)

# SRAM clock gating on release 1.3's RTL; the failure test holds the count banks' gates open in a copy
FAST_GATING_DIR := $(FAST_DIR)/gating

.PHONY: fast-sram-gating fast-sram-gating-fails
fast-sram-gating: fast-sources $(LP_GATING_MODELS)
	$(call gating_check,$(FAST_GATING_DIR)/release_1_3,$(FAST_RTL))

fast-sram-gating-fails: fast-sources $(LP_GATING_MODELS)
	@mkdir -p $(FAST_GATING_DIR)/open/rtl
	cp $(FAST_RTL) $(FAST_GATING_DIR)/open/rtl/
	sed -i 's/    .enable  (ram_ce),/    .enable  (1'"'"'b1),/' $(FAST_GATING_DIR)/open/rtl/kde_count_bank.sv
	$(call expect_failure,$@,$(FAST_GATING_DIR)/open_check.log,SRAM GATING FAIL,$(MAKE) --no-print-directory \
	  -f $(TOP_MAKEFILE) sram-gating-run GATING_DIR=$(FAST_GATING_DIR)/open \
	  GATING_RTL='$(addprefix $(FAST_GATING_DIR)/open/rtl/,$(notdir $(FAST_RTL)))')

# CHECKS OF RELEASE 1.3 IN CI
# The sign-off configuration's function groups and the SRAM gating and reset-length checks, which
# depend only on release 1.3's RTL and constraints and so serve release 1.4 too. In CI the function
# groups of release 1.5's patched RTL take the place of these function groups, and the SRAM gating
# and reset-length checks stay. Release 1.4's flow through placement and its checks stand in CI for
# those of release 1.3 (fast-layout-checks), which make runs on request.
.PHONY: signoff-function-fast fast-equivalence fast-early fast-check-floorplan fast-ci fast-layout-checks
signoff-function-fast: fast-sources
	signoff run signoff/kde_engine_fast.toml --only lock,design,bench,mutants,coverage

fast-equivalence: $(FAST_FLOW)/placed.def
	$(call equivalence,$(FAST_FLOW)/equivalence,$(FAST_FLOW)/placed_noscan.v,$(FAST_FLOW)/synth/hints,$(abspath $(FAST_RTL)),$(SMOOTH_WIDTH),$(SS_LIBS))

fast-early: $(FAST_FLOW)/placed.def
	signoff run signoff/kde_engine_fast.toml --early $(FAST_FLOW)/placed.def

fast-check-floorplan: $(FAST_FLOW)/placed.def
	python3 scripts/check_floorplan.py --def $(FAST_FLOW)/placed.def --settings flow/settings.tcl \
	  --lef $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeram_256x128.lef \
	    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

fast-ci: signoff-function-fast fast-sram-gating fast-reset-length

fast-layout-checks: fast-place fast-equivalence fast-early fast-check-floorplan

# HAND-OFF VIEWS OF RELEASE 1.3
# The release's view targets on release 1.3's layout, with the constraints of the new period, which
# the views' stamps hash too. With RELEASE at 1.3, make handoff and handoff-fails come here.
.PHONY: fast-handoff fast-handoff-fails
fast-handoff: $(FAST_FLOW)/final/kde_engine.gds
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff FLOW_DIR=$(FAST_FLOW) HANDOFF_SUBMAKE=1 SDC_FUNC=$(FAST_SDC_FUNC) \
	  SDC_FILES='$(FAST_SDC_FILES)' -o $(FAST_FLOW)/eco.odb -o $(FAST_FLOW)/final/kde_engine.gds

fast-handoff-fails: fast-handoff
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) handoff-fails FLOW_DIR=$(FAST_FLOW) HANDOFF_SUBMAKE=1 SDC_FUNC=$(FAST_SDC_FUNC) \
	  SDC_FILES='$(FAST_SDC_FILES)' -o $(FAST_FLOW)/eco.odb -o $(FAST_FLOW)/final/kde_engine.gds

ifeq ($(RELEASE)-$(HANDOFF_DIR),1.3-)
.PHONY: handoff handoff-fails
handoff: fast-handoff
handoff-fails: fast-handoff-fails
endif

# ABSTRACT AGAINST RELEASE 1.2
# Release 1.3 drops in for release 1.2 only with the same size and pins
.PHONY: fast-abstract-compare fast-abstract-compare-fails
fast-abstract-compare:
	python3 scripts/compare_abstracts.py $(LP_FLOW)/handoff/kde_engine.lef $(FAST_FLOW)/handoff/kde_engine.lef

fast-abstract-compare-fails:
	@mkdir -p $(FAST_CHECKS_DIR)/fail
	awk '/^ *PIN scan_in\[0\]/ { moved = 1 } moved && $$1 == "RECT" { $$2 = $$2 + 1; $$4 = $$4 + 1; moved = 0 } { print }' \
	  $(FAST_FLOW)/handoff/kde_engine.lef > $(FAST_CHECKS_DIR)/fail/abstract.lef
	$(call expect_failure,$@,$(FAST_CHECKS_DIR)/fail/abstract.log,FAIL pin scan_in\[0\] differs,python3 scripts/compare_abstracts.py \
	  $(LP_FLOW)/handoff/kde_engine.lef $(FAST_CHECKS_DIR)/fail/abstract.lef)

# LAYOUT PICTURE FOR THE RUN RECORD
# runs/fast_layout.png is generated by this target from release 1.3's final layout
.PHONY: fast-picture
fast-picture: $(FAST_FLOW)/final/kde_engine.gds
	QT_QPA_PLATFORM=offscreen FLOW_OUT=$(FAST_FLOW) PICTURE_RESOLUTION=0.2 PICTURE_OUT=runs/fast_layout.png \
	  openroad -exit flow/back_picture.tcl > $(FAST_DIR)/picture.log 2>&1 || { tail -20 $(FAST_DIR)/picture.log; exit 1; }
