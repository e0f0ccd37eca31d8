# 1.1 GHZ SPEED GRADE WITH THE ENABLE RULE (RELEASE 2.0)
# Release 1.5's patched sources with the patches in reconfig/, laid out from synthesis at a clk_core
# period of 0.909 ns by release 1.4's flow: release 1.2's floorplan, pins and power grid, spare
# groups among the logic and release 1.4's tree stage. The flow's targets run in a make of their own,
# with the folders and RTL of this release in place of those of releases 1.3 and 1.4.
GRADE_DIR ?= build/grade
GRADE_FAST_DIR := $(GRADE_DIR)/synth
GRADE_SPARES_DIR := $(GRADE_DIR)/layout
GRADE_FLOW := $(GRADE_SPARES_DIR)/flow
GRADE_CHECKS_DIR := $(GRADE_SPARES_DIR)/checks
GRADE_KIT_CELLS := $(GRADE_CHECKS_DIR)/cells/kit_cells.v
GRADE_MAKE = $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) FAST_DIR=$(GRADE_FAST_DIR) SPARES_DIR=$(GRADE_SPARES_DIR) \
  FAST_RTL='$(RECONFIG_RTL)'

.PHONY: grade-synth grade-place grade-final grade-own-checks grade-worst-paths
grade-synth: reconfig-sources
	$(GRADE_MAKE) fast-synth

grade-place: reconfig-sources
	$(GRADE_MAKE) spares-place

grade-final: reconfig-sources
	$(GRADE_MAKE) spares-final

# OWN CHECKS ON THE LAYOUT OF RELEASE 2.0
# Release 1.4's own checks on this layout, with the four-state check, SRAM gating and reset lengths
# of release 2.0's RTL at 0.909 ns
GRADE_CHECK_VARS = FINAL_DEF=$(GRADE_FLOW)/final/kde_engine.def FINAL_DB=$(GRADE_FLOW)/eco.odb \
                   FINAL_NETLIST=$(GRADE_FLOW)/final/kde_engine.v SCAN_CHAINS=$(GRADE_FLOW)/scan_chains.json \
                   START_DEF=$(GRADE_FAST_DIR)/flow/floorplan.def START_NETLIST=$(GRADE_FAST_DIR)/flow/synth/kde_engine.v \
                   CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_RTL='$(RECONFIG_RTL)' CHECK_SDC_FUNC=$(FAST_SDC_FUNC) \
                   CHECK_MODELS='$(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(GRADE_KIT_CELLS)' \
                   OWN_CHECKS='$(OWN_CHECKS) hold-buffer-limit sram-lead-floor spare-check compact-sram-gating fast-reset-length'

grade-own-checks: reconfig-sources
	$(GRADE_MAKE) $(GRADE_KIT_CELLS) CHECKS_DIR=$(GRADE_CHECKS_DIR)
	$(GRADE_MAKE) own-checks $(GRADE_CHECK_VARS)

grade-worst-paths:
	$(GRADE_MAKE) worst-paths CHECKS_DIR=$(GRADE_CHECKS_DIR) FINAL_DB=$(GRADE_FLOW)/eco.odb CHECK_SDC_FUNC=$(FAST_SDC_FUNC)

# HAND-OFF VIEWS OF RELEASE 2.0
# Release 1.4's view targets on this layout. With RELEASE at 2.0, make handoff and handoff-fails come
# here.
.PHONY: grade-handoff grade-handoff-fails
grade-handoff: reconfig-sources
	$(GRADE_MAKE) spares-handoff

grade-handoff-fails: reconfig-sources
	$(GRADE_MAKE) spares-handoff-fails

ifeq ($(RELEASE)-$(HANDOFF_DIR),2.0-)
.PHONY: handoff handoff-fails
handoff: grade-handoff
handoff-fails: grade-handoff-fails
endif
