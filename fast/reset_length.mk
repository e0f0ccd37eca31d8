# RESET LENGTHS AT THE NEW PERIOD
# Release 1.3's RTL with a synchronizer model whose first stage takes a change one edge late at
# random, from a random start state, with both resets at the interface specification's minimum
# lengths for a clk_core period of 0.909 ns. Each seed is a run of its own, and all run at once.
RESET_LENGTH_DIR := $(FAST_DIR)/reset_length
RESET_LENGTH_BIN := $(RESET_LENGTH_DIR)/obj/reset_length_tb
RESET_LENGTH_BENCH := scripts/reset_length_tb.sv scripts/sync_outcome.sv
RESET_LENGTH_MODELS := $(wildcard tb/macros/*.v) tb/cells/asap7_cells.v $(LP_GATING_MODELS)
RESET_LENGTH_RTL = $(filter-out %/kde_sync.sv,$(FAST_RTL))
RESET_LENGTH_SEEDS ?= 1 2 3 4
RESET_LENGTH_TRIALS ?= 60
RESET_LENGTH_JOBS ?= 4

$(RESET_LENGTH_BIN): $(FAST_SRC)/applied $(LP_GATING_MODELS) $(RESET_LENGTH_BENCH) fast/reset_length.mk
	@mkdir -p $(RESET_LENGTH_DIR)
	rm -rf $(RESET_LENGTH_DIR)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/100fs --x-assign unique --x-initial unique \
	  -j $(RESET_LENGTH_JOBS) --top-module reset_length_tb -Mdir $(RESET_LENGTH_DIR)/obj -o reset_length_tb \
	  $(RESET_LENGTH_MODELS) $(RESET_LENGTH_RTL) $(RESET_LENGTH_BENCH) > $(RESET_LENGTH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(RESET_LENGTH_DIR)/build.log; exit 1; }

# $(1) seed, $(2) more plusargs. The simulator's own closing lines start with "- " and are left
# out, so that the bench's verdict is the last line, and the command fails unless it is the pass line.
reset_length_run = $(RESET_LENGTH_BIN) +verilator+seed+$(1) +verilator+rand+reset+2 +verilator+quiet +seed=$(1) \
  +trials=$(RESET_LENGTH_TRIALS) $(2) 2>&1 | awk '!/^- / { print; last = $$0 } END { exit last != "RESET LENGTH PASS" }'

.PHONY: fast-reset-length fast-reset-length-fails
fast-reset-length: $(RESET_LENGTH_BIN)
	@failed=""; \
	for seed in $(RESET_LENGTH_SEEDS); do \
	  ( $(call reset_length_run,$$seed,) > $(RESET_LENGTH_DIR)/seed_$$seed.log ) & \
	done; \
	wait; \
	for seed in $(RESET_LENGTH_SEEDS); do \
	  echo "seed $$seed: $$(tail -n 1 $(RESET_LENGTH_DIR)/seed_$$seed.log)"; \
	  if [ "$$(tail -n 1 $(RESET_LENGTH_DIR)/seed_$$seed.log)" != "RESET LENGTH PASS" ]; then \
	    grep -m 10 '^FAIL' $(RESET_LENGTH_DIR)/seed_$$seed.log; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RESET LENGTH FAIL: seeds$$failed"; exit 1; fi; \
	echo "RESET LENGTH PASS: seeds $(RESET_LENGTH_SEEDS)"

# Both resets too short: 4 clk_core cycles and 1 clk_fab cycle
fast-reset-length-fails: FAIL_DIR := $(RESET_LENGTH_DIR)/fail
fast-reset-length-fails: $(RESET_LENGTH_BIN)
	$(call expect_failure,$@,$(RESET_LENGTH_DIR)/fail/short.log,RESET LENGTH FAIL,$(call reset_length_run,1,+core_reset_cycles=4 +fab_reset_cycles=1))
