# Four-state simulator: compiles and runs in one step
SIM4 ?= poppy sim
# It takes every core unless told otherwise, so runs beside other work name a share
SIM4_THREADS ?= --threads 4 --build-threads 4

# Synthesis: runs a Tcl script with its words
SYNTH ?= gatesyn

# Router: runs a Tcl script of OpenROAD commands and exits
PNR ?= laypnr -exit

# Equivalence checker
EQCHECK ?= eqcheck

# Synthesis script and its words: MODE OUT_DIR SDC SMOOTH_WIDTH RTL_FILES..
SYNTH_SCRIPT := tools/synth.tcl

# Equivalence of a netlist (without the scan outputs) with the RTL, held in functional mode.
# The checker refuses inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one level below.
# $(1) folder, $(2) netlist, $(3) hints folder, $(4) RTL files, $(5) SMOOTH_WIDTH, $(6) Liberty files
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/netlist.v
	cp -r $(3) $(1)/in/hints
	$(SYNTH) ref --top kde_engine -G SMOOTH_WIDTH=$(5) $(foreach lib,$(6),--lib $(lib)) \
	  --remove-port scan_out -o $(1)/in/reference.v $(4) > $(1)/reference.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: 'kde_engine'" \
	  "verilog_design2_top: 'kde_engine'" \
	  "liberty_files: [$(call yaml_list,$(6))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk_core', 'clk_fab']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "reset: {rst_core_n: 0, rst_fab_n: 0}" \
	  "reset_cycles: 8" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "threads: 4" \
	  "budget_wall_s: 1500" > $(1)/job.yaml
	cd $$(realpath $(1)) && { $(EQCHECK) --config job.yaml; status=$$?; rm -rf eqcheck.work.*; exit $$status; }
endef
comma := ,
space := $(subst ,, )
yaml_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))

# Hold repair of the ECO stage pads only the ends that miss the margin
ECO_HOLD_OPTIONS := -hold_missed_only
