# GATE-LEVEL SIMULATION OF THE REHEARSAL
# Release 1.3's bench (that of fast/design.json) runs one lookup test on the rehearsal's final
# netlist in the four-state simulator, with scripts/rehearsal_monitor.sv bound into the design. The
# register, the spare flop and their nets are read from the rehearsal's record, so the bind is
# written into the build folder.
REHEARSAL_SIM_DIR := $(REHEARSAL_DIR)/sim
REHEARSAL_RECORD := $(REHEARSAL_DIR)/rehearsal.txt
REHEARSAL_NETLIST := $(REHEARSAL_DIR)/final/kde_engine.v
REHEARSAL_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("fast/design.json"))["bench"]["files"]))')
REHEARSAL_SIM_MODELS := $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(SPARES_KIT_CELLS)
REHEARSAL_SIM_TEST := +test=uniform +period_ns=0.909
REHEARSAL_SIM_THREADS := $(SIM4_THREADS)

# Netlist and folder of one run, set by the targets below
REHEARSAL_SIM_NETLIST ?= $(REHEARSAL_NETLIST)
REHEARSAL_SIM_OUT ?= $(REHEARSAL_SIM_DIR)

.PHONY: spares-rehearsal-sim spares-rehearsal-sim-fails rehearsal-sim-netlist
spares-rehearsal-sim:
	@test -e $(REHEARSAL_NETLIST) -a $(REHEARSAL_NETLIST) -nt $(SPARES_FLOW)/final/kde_engine.v \
	  || { echo "$(REHEARSAL_NETLIST) is missing or older than release 1.4's netlist (make spares-rehearsal-layout)"; exit 1; }
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(SPARES_KIT_CELLS) CHECKS_DIR=$(SPARES_CHECKS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) rehearsal-sim-netlist REHEARSAL_SIM_NETLIST=$(REHEARSAL_NETLIST) REHEARSAL_SIM_OUT=$(REHEARSAL_SIM_DIR)

# Release 1.4's own netlist leaves the spare flop's D tied low, so the flop does not follow the
# register, and the cycles after the register's output was high must mismatch
spares-rehearsal-sim-fails: FAIL_DIR := $(REHEARSAL_SIM_DIR)/fail
spares-rehearsal-sim-fails:
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) $(SPARES_KIT_CELLS) CHECKS_DIR=$(SPARES_CHECKS_DIR)
	$(call expect_failure,$@,$(FAIL_DIR)/release.log,REHEARSAL FAIL: [0-9]+ of [0-9]+ cycles mismatched,$(MAKE) \
	  --no-print-directory -f $(TOP_MAKEFILE) rehearsal-sim-netlist REHEARSAL_SIM_NETLIST=$(SPARES_FLOW)/final/kde_engine.v REHEARSAL_SIM_OUT=$(FAIL_DIR))

# BIND AND RUN
# Names in the record carry the router's escapes; the bind takes them as Verilog identifiers, and
# an implicit net is refused so that a name missing from the netlist fails the elaboration.
rehearsal-sim-netlist:
	@for file in $(REHEARSAL_SIM_NETLIST) $(REHEARSAL_RECORD) $(REHEARSAL_BENCH) $(REHEARSAL_SIM_MODELS); do \
	  test -e $$file || { echo "rehearsal simulation: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(REHEARSAL_SIM_OUT)
	@awk 'function plain(text) { gsub(/\\/, "", text); return text } \
	  function identifier(text) { text = plain(text); return text ~ /^[A-Za-z_][A-Za-z0-9_$$]*$$/ ? text : "\\" text " " } \
	  { value[$$1] = $$2 } \
	  END { \
	    if (!value["register"] || !value["source_net"] || !value["flop"] || !value["flop_qn"]) { \
	      print "rehearsal record lacks register, source_net, flop or flop_qn" > "/dev/stderr"; exit 1 } \
	    print "`default_nettype none"; \
	    printf "bind kde_engine rehearsal_monitor #(.REGISTER(\"%s\"), .SOURCE(\"%s\"), .FLOP(\"%s\"))\n", \
	      plain(value["register"]), plain(value["source_net"]), plain(value["flop"]); \
	    printf "  u_rehearsal_monitor (.clk(clk_core), .reset_n(rst_core_n), .source(%s), .flop_qn(%s));\n", \
	      identifier(value["source_net"]), identifier(value["flop_qn"]); \
	    print "`default_nettype wire" }' $(REHEARSAL_RECORD) > $(REHEARSAL_SIM_OUT)/rehearsal_bind.sv
	/usr/bin/time -f "simulation %e s" $(SIM4) --timescale 1ns/1ps --top kde_engine_tb $(REHEARSAL_SIM_THREADS) \
	  $(REHEARSAL_SIM_MODELS) $(REHEARSAL_SIM_NETLIST) $(REHEARSAL_BENCH) scripts/rehearsal_monitor.sv $(REHEARSAL_SIM_OUT)/rehearsal_bind.sv \
	  $(REHEARSAL_SIM_TEST) > $(REHEARSAL_SIM_OUT)/simulation.log 2>&1 || { tail -n 25 $(REHEARSAL_SIM_OUT)/simulation.log; exit 1; }
	@grep -E '^(RUN|BENCH|REHEARSAL)|^simulation ' $(REHEARSAL_SIM_OUT)/simulation.log
	@grep -q '^BENCH PASS$$' $(REHEARSAL_SIM_OUT)/simulation.log && ! grep -q 'BENCH FAIL' $(REHEARSAL_SIM_OUT)/simulation.log \
	  && grep -q '^REHEARSAL PASS:' $(REHEARSAL_SIM_OUT)/simulation.log
