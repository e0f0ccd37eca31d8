# POWER ANALYSIS
# Tables that decide the power recovery: power by group, unit and clock-tree level from a power
# check's per-instance table, and the enabled shares of the SRAM macros and the clock gates at the
# workload. Each target writes its table under ANALYSIS_DIR and prints it.
ANALYSIS_DIR ?= build/analysis

# POWER BY GROUP, UNIT AND CLOCK LEVEL
POWER_TSV ?=
POWER_NETLIST ?= build/eco/layout/final/kde_engine.v
POWER_TITLE ?= $(POWER_TSV)
POWER_OUT ?= $(ANALYSIS_DIR)/power_groups.txt

.PHONY: power-groups
power-groups:
	@test -n "$(POWER_TSV)" || { echo "power-groups: set POWER_TSV to a power check's instances.tsv"; exit 1; }
	@mkdir -p $(dir $(POWER_OUT))
	python3 scripts/power_groups.py --tsv $(POWER_TSV) --netlist $(POWER_NETLIST) --title '$(POWER_TITLE)' \
	  > $(POWER_OUT).tmp || { cat $(POWER_OUT).tmp; rm -f $(POWER_OUT).tmp; exit 1; }
	mv $(POWER_OUT).tmp $(POWER_OUT)
	cat $(POWER_OUT)

# ACTIVITY AT THE WORKLOAD
# The probe is bound into the bench from outside, so the bench and the design stay as they are.
# The window is the power check's steady state: the lkp_open grants of frames 0 and 2.
ACTIVITY_WINDOW ?= +window_from_ns=22409 +window_to_ns=56305
ACTIVITY_RUN := +test=workload +period_ns=1
ACTIVITY_MODELS := $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v
ACTIVITY_PROBE := scripts/activity_probe.sv
# The netlist's C++ is compiled in as many parts as there are jobs
ACTIVITY_JOBS ?= 4

# $(1) folder, $(2) design files, $(3) bench, $(4) more simulator options
define activity_run
	@mkdir -p $(1)
	rm -rf $(1)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j $(ACTIVITY_JOBS) $(4) --top-module kde_engine_tb \
	  -Mdir $(1)/obj -o kde_engine_tb $(ACTIVITY_MODELS) $(2) $(3) $(ACTIVITY_PROBE) > $(1)/build.log 2>&1 \
	  || { tail -n 40 $(1)/build.log; exit 1; }
	$(1)/obj/kde_engine_tb $(ACTIVITY_RUN) $(ACTIVITY_WINDOW) > $(1)/workload.log 2>&1 \
	  || { tail -n 20 $(1)/workload.log; exit 1; }
endef

# SRAM ce_in shares on the RTL
ACTIVITY_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ACTIVITY_BENCH ?= build/eco/src/tb/kde_engine_tb.sv
SRAM_ACTIVITY_DIR ?= $(ANALYSIS_DIR)/sram_activity

.PHONY: sram-activity
sram-activity:
	$(call activity_run,$(SRAM_ACTIVITY_DIR),$(ACTIVITY_RTL),$(ACTIVITY_BENCH),)
	python3 scripts/activity_shares.py $(SRAM_ACTIVITY_DIR)/workload.log --title "SRAM activity, RTL at the workload" \
	  > $(SRAM_ACTIVITY_DIR)/shares.txt || { cat $(SRAM_ACTIVITY_DIR)/shares.txt; exit 1; }
	cat $(SRAM_ACTIVITY_DIR)/shares.txt

# Clock-gate and SRAM shares on a final netlist; with GATE_TSV the table adds each gate's power
# and that of the buffers below it. The bench drives scan_en, scan_mode and scan_in low itself.
GATE_NETLIST ?= build/eco/layout/final/kde_engine.v
GATE_TSV ?=
GATE_ACTIVITY_DIR ?= $(ANALYSIS_DIR)/gate_activity

.PHONY: gate-activity
gate-activity: $(KIT_CELLS)
	$(call activity_run,$(GATE_ACTIVITY_DIR),$(KIT_CELLS) $(GATE_NETLIST),$(ACTIVITY_BENCH),+define+ACTIVITY_GATES)
	python3 scripts/activity_shares.py $(GATE_ACTIVITY_DIR)/workload.log --netlist $(GATE_NETLIST) \
	  $(if $(GATE_TSV),--tsv $(GATE_TSV)) --list $(GATE_ACTIVITY_DIR)/gates.tsv \
	  --title "Clock-gate activity, $(GATE_NETLIST) at the workload" \
	  > $(GATE_ACTIVITY_DIR)/shares.txt || { cat $(GATE_ACTIVITY_DIR)/shares.txt; exit 1; }
	cat $(GATE_ACTIVITY_DIR)/shares.txt
