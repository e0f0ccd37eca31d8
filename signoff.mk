ifndef SIM4
include tools/tools.mk
endif

TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))
FLOW_DIR ?= build/flow
CHECKS_DIR ?= build/checks
FINAL_DIR ?= $(FLOW_DIR)/final
FINAL_DEF ?= $(FINAL_DIR)/kde_engine.def
FINAL_DB ?= $(FLOW_DIR)/eco.odb
FINAL_NETLIST ?= $(FINAL_DIR)/kde_engine.v
# Options of the whole sign-off run, such as --record
SIGNOFF_OPTIONS ?=
# Parasitics of the routed database; without them the timing checks extract their own
FINAL_SPEF_SS ?=
FINAL_SPEF_FF ?=
START_DEF ?= $(FLOW_DIR)/floorplan.def
START_NETLIST ?= $(FLOW_DIR)/synth/kde_engine.v
# Functional constraints of the layout under check (release 1.3 has its own period)
CHECK_SDC_FUNC ?= constraints/kde_engine.func.sdc
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.json
SCAN_NETLIST ?= $(FINAL_NETLIST)

CHECK_PLATFORM := $(FLOW_HOME)/platforms/asap7
CHECK_LEFS := $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
              $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(CHECK_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
              $(CHECK_PLATFORM)/lef/fakeram_256x64.lef $(CHECK_PLATFORM)/lef/fakeram_256x128.lef
CHECK_CELL_LIBS := $(foreach vt,LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                     AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib,\
                     $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))
CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MODELS := $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v
KIT_CELLS := $(CHECKS_DIR)/cells/kit_cells.v
CHECK_WIDTH := $(if $(SMOOTH_WIDTH),-G SMOOTH_WIDTH=$(SMOOTH_WIDTH))

# Targets of the specification that no sign-off check measures
OUTLINE_ASPECT := 1.2
OUTLINE_UTILIZATION := 0.53
SLVT_MAX_SHARE := 0.35

OWN_CHECKS := check-outline check-slvt insertion-delay stage-balance clock-slew xcheck xcheck-netlist scan-shift
# Further failure tests of these checks, which a release names with its own variables
OWN_EXTRA_FAILURE_TESTS ?=
OWN_FAILURE_TESTS := $(addsuffix -fails,$(OWN_CHECKS)) $(OWN_EXTRA_FAILURE_TESTS)

.PHONY: signoff own-checks own-checks-fail $(OWN_CHECKS) $(OWN_FAILURE_TESTS)

# SIGN-OFF
# Releases 2.0, 2.1 and 2.2 are built from synthesis inside the recipe, so that a failure of one
# still leaves the others judged, and release 1.2's floorplan is built as the reference of their
# frozen ports and pins. Their final netlists and DEFs must equal the recorded ones. Each layout is
# then judged by the sign-off command and by the project's own checks. Every step always runs, and
# any one failing fails the target. The commands stay on lines of their own, because make -n runs
# every line that calls make. Releases 1.0 to 1.7 are withdrawn, and their sign-off is that of
# commit bc6a0d5.
SIGNOFF_FAILED := $(CHECKS_DIR)/signoff.failed
signoff: lp-floorplan
	@mkdir -p $(CHECKS_DIR) && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) grade-final || echo "layout of release 2.0" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) compact-final || echo "layout of release 2.1" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) memories-final || echo "layout of release 2.2" >> $(SIGNOFF_FAILED)
	sha256sum -c runs/release_checksums.sha256 || echo "a released layout differs from its release" >> $(SIGNOFF_FAILED)
	signoff run signoff/kde_engine_align.toml $(SIGNOFF_OPTIONS) || echo "signoff run of kde_engine_align" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) grade-own-checks || echo "own checks of release 2.0" >> $(SIGNOFF_FAILED)
	signoff run signoff/kde_engine_compact.toml $(SIGNOFF_OPTIONS) || echo "signoff run of kde_engine_compact" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) compact-own-checks || echo "own checks of release 2.1" >> $(SIGNOFF_FAILED)
	signoff run signoff/kde_engine_memories.toml $(SIGNOFF_OPTIONS) || echo "signoff run of kde_engine_memories" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) memories-own-checks || echo "own checks of release 2.2" >> $(SIGNOFF_FAILED)
	@if [ -e $(SIGNOFF_FAILED) ]; then echo "SIGN-OFF FAILED:"; cat $(SIGNOFF_FAILED); exit 1; fi
	@echo "releases 2.0, 2.1 and 2.2 signed off as released, and every own check passed on all three layouts"

# The checks judge the layout as it stands and never start the flow; a missing input fails them
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"

# OUTLINE AND UTILIZATION
check-outline:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/check_outline.py --def $(FINAL_DEF) --start-def $(START_DEF) --start-netlist $(START_NETLIST) --lef $(CHECK_LEFS) \
	  --aspect $(OUTLINE_ASPECT) --utilization $(OUTLINE_UTILIZATION) | tee $(CHECKS_DIR)/outline.txt; \
	  exit $${PIPESTATUS[0]}

# SLVT SHARE
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/slvt_share.py $(FINAL_NETLIST) --max-share $(SLVT_MAX_SHARE) | tee $(CHECKS_DIR)/slvt.txt; \
	  exit $${PIPESTATUS[0]}

# CLOCK INSERTION DELAY, STAGE BALANCE AND CLOCK SLEW
# $(1) script, $(2) database, $(3) SDC, $(4) table, $(5) more variables
define timing_check
	@mkdir -p $(dir $(4))
	DATABASE=$(2) SDC=$(3) TABLE=$(4) SPEF_SS='$(FINAL_SPEF_SS)' SPEF_FF='$(FINAL_SPEF_FF)' $(5) \
	  $(PNR) $(1) > $(4:.txt=.log) 2>&1 || { tail -n 25 $(4:.txt=.log); exit 1; }
	cat $(4)
endef

insertion-delay:
	$(call timing_check,scripts/insertion_delay.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/insertion_delay.txt)

stage-balance:
	$(call timing_check,scripts/stage_balance.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/stage_balance.txt)

# The hand-off copy of the table, with the generator and the layout's commit on its first line
.PHONY: stage-balance-table
stage-balance-table: stage-balance
	{ echo "# generated by make stage-balance-table (scripts/stage_balance.tcl) from the routed layout of commit $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl constraints flow tools design.json || echo ' with uncommitted changes')"; \
	  cat $(CHECKS_DIR)/stage_balance.txt; } > runs/stage_balance.txt
	cat runs/stage_balance.txt

clock-slew:
	$(call timing_check,scripts/clock_slew.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/clock_slew_func.txt,MODE=func)
	$(call timing_check,scripts/clock_slew.tcl,$(FINAL_DB),constraints/kde_engine.shift.sdc,$(CHECKS_DIR)/clock_slew_shift.txt,MODE=shift)

# ENDPOINTS UNDER EACH TIMING EXCEPTION
# A report for the run records; it fails only where an exception covers no endpoint
.PHONY: exception-count
exception-count:
	$(call timing_check,scripts/exception_endpoints.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/exceptions_func.txt,MODE=func CORNERS=ss)
	$(call timing_check,scripts/exception_endpoints.tcl,$(FINAL_DB),constraints/kde_engine.shift.sdc,$(CHECKS_DIR)/exceptions_shift.txt,MODE=shift CORNERS=ss)

# WORST PATHS
# A report for the run records: in both modes, the worst setup paths at SS and hold paths at FF, and
# the worst path of each class (register to register, each port group against its budget, SRAM
# reads and inputs, bounded crossings)
.PHONY: worst-paths
worst-paths:
	$(call timing_check,scripts/worst_paths.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/worst_paths_func.txt,MODE=func)
	$(call timing_check,scripts/worst_paths.tcl,$(FINAL_DB),constraints/kde_engine.shift.sdc,$(CHECKS_DIR)/worst_paths_shift.txt,MODE=shift)
	cat $(CHECKS_DIR)/worst_paths_func.txt $(CHECKS_DIR)/worst_paths_shift.txt > $(CHECKS_DIR)/worst_paths.txt

# HOLD BUFFERS BY CAUSE AND SCAN PORT DISTANCES
# A report for the run records, read from the final netlist, DEF and chain record
.PHONY: hold-buffers
hold-buffers:
	@mkdir -p $(CHECKS_DIR)
	python3 scripts/hold_buffers.py $(FINAL_NETLIST) --lef $(filter %_1x_220121a.lef %fakeram_256x64.lef %fakeram_256x128.lef,$(CHECK_LEFS)) \
	  --chains $(SCAN_CHAINS) --def $(FINAL_DEF) | tee $(CHECKS_DIR)/hold_buffers.txt; exit $${PIPESTATUS[0]}

# FOUR-STATE CHECK AFTER RESET
# $(1) folder, $(2) files, $(3) options
define four_state
	@mkdir -p $(1)
	$(SIM4) --timescale 1ns/1ps --top kde_xcheck_tb $(3) $(2) tb/xcheck/kde_xcheck_tb.sv \
	  > $(1)/xcheck.log 2>&1 || { tail -n 25 $(1)/xcheck.log; exit 1; }
	grep -q '^XCHECK PASS' $(1)/xcheck.log || { tail -n 25 $(1)/xcheck.log; exit 1; }
	grep '^XCHECK PASS' $(1)/xcheck.log
endef

xcheck:
	$(call four_state,$(CHECKS_DIR)/xcheck_rtl,$(CHECK_MODELS) $(CHECK_RTL),$(CHECK_WIDTH))

xcheck-netlist: $(KIT_CELLS)
	$(call four_state,$(CHECKS_DIR)/xcheck_netlist,$(CHECK_MODELS) $(KIT_CELLS) $(FINAL_NETLIST),+define+XCHECK_NETLIST)

# Kit cells for netlist simulations; the cells that the RTL instantiates keep their own models
$(KIT_CELLS): scripts/cell_models.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --out $@ --skip ICGx1_ASAP7_75t_L --skip DFFASRHQNx1_ASAP7_75t_L $(CHECK_CELL_LIBS)

# SCAN SHIFT
# $(1) folder, $(2) netlist
define shift_test
	@mkdir -p $(1)
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --out $(1)/scan_shift_tb.sv
	$(SIM4) --timescale 1ns/1ps --top scan_shift_tb $(CHECK_MODELS) $(KIT_CELLS) $(2) \
	  $(1)/scan_shift_tb.sv > $(1)/scan_shift.log 2>&1 || { tail -n 25 $(1)/scan_shift.log; exit 1; }
	grep -q '^SCAN SHIFT PASS' $(1)/scan_shift.log || { tail -n 25 $(1)/scan_shift.log; exit 1; }
	grep '^SCAN SHIFT PASS' $(1)/scan_shift.log
endef

scan-shift: $(KIT_CELLS)
	$(call shift_test,$(CHECKS_DIR)/scan_shift,$(SCAN_NETLIST))

# FAILURE TESTS
# Each own check runs on a damaged copy of its input and must fail on that damage. A check that
# passes it, or fails for another reason, fails the test. The damaged copies are made from the
# final layout, or from the placed one before routing.
FAIL_DIR := $(CHECKS_DIR)/fail
FAIL_DEF ?= $(firstword $(wildcard $(FINAL_DEF)) $(FLOW_DIR)/placed.def)
FAIL_NETLIST ?= $(firstword $(wildcard $(FINAL_NETLIST)) $(FLOW_DIR)/placed.v)
FAIL_DB ?= $(firstword $(wildcard $(FINAL_DB)) $(FLOW_DIR)/placed.odb)

# $(1) name, $(2) log, $(3) the failure that the damage must cause (extended regular expression), $(4) command
define expect_failure
	@mkdir -p $(FAIL_DIR)
	@if $(4) > $(2) 2>&1; then \
	  echo "$(1): passed a damaged input"; exit 1; \
	elif grep -E -q '$(3)' $(2); then \
	  echo "$(1): failed on the damaged input as it should"; grep -E -m 3 '$(3)' $(2); \
	else \
	  echo "$(1): failed for another reason than the damage"; tail -n 15 $(2); exit 1; \
	fi
endef

own-checks-fail:
	@failed=""; \
	for test in $(OWN_FAILURE_TESTS); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $$test || failed="$$failed $$test"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAILURE TESTS MISSED:$$failed"; exit 1; fi; \
	echo "every own check failed on its damaged input"

# Die two grid steps taller than 1.2 times its width
check-outline-fails:
	@mkdir -p $(FAIL_DIR)
	awk '/^DIEAREA/ { $$8 = $$8 + 2 } { print }' $(FAIL_DEF) > $(FAIL_DIR)/outline.def
	$(call expect_failure,$@,$(FAIL_DIR)/outline.log,FAIL die height,python3 scripts/check_outline.py --def $(FAIL_DIR)/outline.def --lef $(CHECK_LEFS))

# Starting utilization: the synthesized netlist with every tenth standard cell left out, and the
# true files held to a target three points above the release's own
OUTLINE_CHECK_START = python3 scripts/check_outline.py --def $(FINAL_DEF) --start-def $(START_DEF) --lef $(CHECK_LEFS) --aspect $(OUTLINE_ASPECT)
OUTLINE_WRONG_UTILIZATION = $(shell awk 'BEGIN { print $(OUTLINE_UTILIZATION) + 0.03 }')

.PHONY: check-outline-start-fails
check-outline-start-fails:
	@mkdir -p $(FAIL_DIR)
	awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ / { cells++; skip = cells % 10 == 0 } !skip { print } skip && /;/ { skip = 0 }' \
	  $(START_NETLIST) > $(FAIL_DIR)/outline_start.v
	$(call expect_failure,$@,$(FAIL_DIR)/outline_start_cells.log,FAIL starting utilization .* is not,$(OUTLINE_CHECK_START) \
	  --start-netlist $(FAIL_DIR)/outline_start.v --utilization $(OUTLINE_UTILIZATION))
	$(call expect_failure,$@,$(FAIL_DIR)/outline_start_target.log,FAIL starting utilization .* is not,$(OUTLINE_CHECK_START) \
	  --start-netlist $(START_NETLIST) --utilization $(OUTLINE_WRONG_UTILIZATION))

# Every LVT cell turned into its SLVT twin
check-slvt-fails:
	@mkdir -p $(FAIL_DIR)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FAIL_NETLIST) > $(FAIL_DIR)/slvt.v
	$(call expect_failure,$@,$(FAIL_DIR)/slvt.log,FAIL SLVT share,python3 scripts/slvt_share.py $(FAIL_DIR)/slvt.v)

# $(1) database, $(2) damaged copy, $(3) instance pattern, $(4) pin
define damage_database
	@mkdir -p $(FAIL_DIR)
	DATABASE=$(1) OUT=$(2) BUFFER=BUFx2_ASAP7_75t_L INSTANCE='$(3)' PIN=$(4) STAGES=30 \
	  $(PNR) scripts/add_delay.tcl > $(2:.odb=_damage.log) 2>&1 || { tail -n 15 $(2:.odb=_damage.log); exit 1; }
endef

# Thirty buffers in front of the clock pin of one lookup register
insertion-delay-fails:
	$(call damage_database,$(FAIL_DB),$(FAIL_DIR)/insertion.odb,^lkp_tag_r1\[,CLK)
	$(call expect_failure,$@,$(FAIL_DIR)/insertion.log,FAIL ss: insertion delay .* is over,DATABASE=$(FAIL_DIR)/insertion.odb \
	  SDC=$(CHECK_SDC_FUNC) TABLE=$(FAIL_DIR)/insertion.txt $(PNR) scripts/insertion_delay.tcl)

# Thirty buffers in front of one R2 register of a lookup lane
stage-balance-fails:
	$(call damage_database,$(FAIL_DB),$(FAIL_DIR)/stages.odb,u_lkp_norm\.value\[,D)
	$(call expect_failure,$@,$(FAIL_DIR)/stages.log,FAIL R.*below the slowest stage,DATABASE=$(FAIL_DIR)/stages.odb \
	  SDC=$(CHECK_SDC_FUNC) TABLE=$(FAIL_DIR)/stages.txt $(PNR) scripts/stage_balance.tcl)

# The root buffer of the core clock tree swapped for the weakest buffer
clock-slew-fails:
	@mkdir -p $(FAIL_DIR)
	DATABASE=$(FAIL_DB) OUT=$(FAIL_DIR)/clock_slew.odb INSTANCE='^clkbuf_0_clk_core$$' MASTER=BUFx2_ASAP7_75t_L \
	  $(PNR) scripts/swap_master.tcl > $(FAIL_DIR)/clock_slew_damage.log 2>&1 || { tail -n 15 $(FAIL_DIR)/clock_slew_damage.log; exit 1; }
	$(call expect_failure,$@,$(FAIL_DIR)/clock_slew.log,FAIL func ss clk_core: .* slew .* over 80,DATABASE=$(FAIL_DIR)/clock_slew.odb \
	  SDC=$(CHECK_SDC_FUNC) MODE=func TABLE=$(FAIL_DIR)/clock_slew.txt $(PNR) scripts/clock_slew.tcl)

# RTL with the reset of the AHB slave's response registers removed
xcheck-fails:
	@mkdir -p $(FAIL_DIR)/rtl
	cp $(CHECK_RTL) $(FAIL_DIR)/rtl/
	sed -i '0,/if (reset) begin/s//if (1'"'"'b0) begin/' $(FAIL_DIR)/rtl/kde_ahb.sv
	$(call expect_failure,$@,$(FAIL_DIR)/xcheck.log,XCHECK fabric cycle,$(SIM4) --timescale 1ns/1ps --top kde_xcheck_tb \
	  $(CHECK_WIDTH) $(CHECK_MODELS) $(addprefix $(FAIL_DIR)/rtl/,$(notdir $(CHECK_RTL))) \
	  tb/xcheck/kde_xcheck_tb.sv)

# Netlist whose core reset synchronizer delivers no reset
xcheck-netlist-fails: $(KIT_CELLS)
	@mkdir -p $(FAIL_DIR)
	python3 scripts/cut_pin.py --netlist $(FINAL_NETLIST) --instance '^u_reset_sync\.reset_sync' --pin D \
	  --out $(FAIL_DIR)/xcheck_netlist.v
	$(call expect_failure,$@,$(FAIL_DIR)/xcheck_netlist.log,XCHECK core cycle,$(SIM4) --timescale 1ns/1ps \
	  --top kde_xcheck_tb +define+XCHECK_NETLIST $(CHECK_MODELS) $(KIT_CELLS) \
	  $(FAIL_DIR)/xcheck_netlist.v tb/xcheck/kde_xcheck_tb.sv)

# Stitched netlist with the scan inputs of two neighbouring flops swapped
scan-shift-fails: $(KIT_CELLS)
	@mkdir -p $(FAIL_DIR)/scan
	python3 scripts/break_chain.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) --out $(FAIL_DIR)/scan/broken.v
	python3 scripts/scan_shift.py --chains $(SCAN_CHAINS) --out $(FAIL_DIR)/scan/scan_shift_tb.sv
	$(call expect_failure,$@,$(FAIL_DIR)/scan/scan_shift.log,SCAN chain .*expected,$(SIM4) --timescale 1ns/1ps \
	  --top scan_shift_tb $(CHECK_MODELS) $(KIT_CELLS) $(FAIL_DIR)/scan/broken.v \
	  $(FAIL_DIR)/scan/scan_shift_tb.sv)

# CLONE CANDIDATES
# Fan-out and worst setup slack at SS of the registers that feed every lane
.PHONY: clone-candidates
clone-candidates:
	$(call timing_check,scripts/fanout_registers.tcl,$(FINAL_DB),$(CHECK_SDC_FUNC),$(CHECKS_DIR)/clone_candidates.txt)
