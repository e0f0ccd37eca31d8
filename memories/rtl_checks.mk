# RTL CHECKS OF RELEASE 1.7
# They run on the patched sources in a build folder of their own.
MEMORIES_RTL_CHECKS := $(MEMORIES_DIR)/rtl_checks
MEMORIES_WRAPPERS := kde_count_bank kde_lookup_bank

# WRAPPER TEST
# Each new wrapper and release 1.5's beside it, under the same random traffic in the four-state
# simulator. Release 1.5's wrappers keep their module names, so they are renamed in a copy.
MEMORIES_WRAPPER_DIR := $(MEMORIES_RTL_CHECKS)/wrapper
MEMORIES_WRAPPER_OLD := $(foreach wrapper,$(MEMORIES_WRAPPERS),$(MEMORIES_WRAPPER_DIR)/release_1_5/$(wrapper)_release_1_5.sv)
MEMORIES_WRAPPER_SEEDS ?= 1 2 3 4
MEMORIES_WRAPPER_CYCLES ?= 40000

$(MEMORIES_WRAPPER_DIR)/release_1_5/%_release_1_5.sv: $(ALIGN_SRC)/applied
	@mkdir -p $(dir $@)
	sed -E 's/^module $* \(/module $*_release_1_5 (/' $(ALIGN_SRC)/rtl/$*.sv > $@
	grep -q '^module $*_release_1_5 (' $@

# $(1) new wrappers, $(2) seed. The simulator's lines are left out, so that the bench's verdict is
# the last line, and the command fails unless it is the pass line.
memories_wrapper_run = $(SIM4) --timescale 1ns/1ps --top wrapper_tb $(SIM4_THREADS) $(LP_GATING_MODELS) \
  $(MEMORIES_MODELS) $(wildcard tb/macros/*.v) $(MEMORIES_SRC)/rtl/kde_sram_icg.sv $(1) $(MEMORIES_WRAPPER_OLD) \
  memories/wrapper_tb.sv +seed=$(2) +cycles=$(MEMORIES_WRAPPER_CYCLES) 2>&1 \
  | awk '!/^- / { print; last = $$0 } END { exit last != "WRAPPER TEST PASS" }'

# $(1) folder, $(2) new wrappers
define memories_wrapper_test
	@mkdir -p $(1)
	@failed=""; \
	for seed in $(MEMORIES_WRAPPER_SEEDS); do \
	  $(call memories_wrapper_run,$(2),$$seed) > $(1)/seed_$$seed.log || failed="$$failed $$seed"; \
	  echo "seed $$seed: $$(tail -n 1 $(1)/seed_$$seed.log)"; \
	  grep -E '^(COUNT BANK|LOOKUP COPY) (compared|mismatches)' $(1)/seed_$$seed.log | sed 's/^/  /'; \
	  grep -m 5 '^FAIL' $(1)/seed_$$seed.log | sed 's/^/  /'; \
	done; \
	if [ -n "$$failed" ]; then echo "WRAPPER TEST FAIL: seeds$$failed"; exit 1; fi; \
	echo "WRAPPER TEST PASS: seeds $(MEMORIES_WRAPPER_SEEDS), $(MEMORIES_WRAPPER_CYCLES) random cycles each"
endef

.PHONY: memories-wrapper-test memories-wrapper-test-fails memories-wrapper-test-run
memories-wrapper-test: memories-sources $(LP_GATING_MODELS) $(MEMORIES_WRAPPER_OLD)
	$(call memories_wrapper_test,$(MEMORIES_WRAPPER_DIR)/release_1_7,$(addprefix $(MEMORIES_SRC)/rtl/,$(addsuffix .sv,$(MEMORIES_WRAPPERS))))

memories-wrapper-test-run:
	$(call memories_wrapper_test,$(WRAPPER_DIR),$(WRAPPER_RTL))

# Damaged copies: the count bank's half select taken from address bit 6, the half select loaded in
# every cycle, and the read enables of lookup quarters 1 and 2 swapped
MEMORIES_WRAPPER_FAIL_DIR := $(MEMORIES_WRAPPER_DIR)/fail

# $(1) name, $(2) damaged wrapper, $(3) sed program
define memories_wrapper_damage
	@mkdir -p $(MEMORIES_WRAPPER_FAIL_DIR)/$(1)
	cp $(addprefix $(MEMORIES_SRC)/rtl/,$(addsuffix .sv,$(MEMORIES_WRAPPERS))) $(MEMORIES_WRAPPER_FAIL_DIR)/$(1)/
	sed -i -e $(3) $(MEMORIES_WRAPPER_FAIL_DIR)/$(1)/$(2).sv
	@! cmp -s $(MEMORIES_SRC)/rtl/$(2).sv $(MEMORIES_WRAPPER_FAIL_DIR)/$(1)/$(2).sv || { echo "$(1): the damage did not apply"; exit 1; }
	$(call expect_failure,$@,$(MEMORIES_WRAPPER_FAIL_DIR)/$(1).log,WRAPPER TEST FAIL: [0-9]+ faults,$(MAKE) --no-print-directory \
	  -f $(TOP_MAKEFILE) memories-wrapper-test-run WRAPPER_DIR=$(MEMORIES_WRAPPER_FAIL_DIR)/$(1) \
	  WRAPPER_RTL='$(addprefix $(MEMORIES_WRAPPER_FAIL_DIR)/$(1)/,$(addsuffix .sv,$(MEMORIES_WRAPPERS)))')
endef

memories-wrapper-test-fails: FAIL_DIR := $(MEMORIES_WRAPPER_FAIL_DIR)
memories-wrapper-test-fails: memories-sources $(LP_GATING_MODELS) $(MEMORIES_WRAPPER_OLD)
	$(call memories_wrapper_damage,half_bit,kde_count_bank,'s/half_read <= ram_addr\[7\]/half_read <= ram_addr[6]/')
	$(call memories_wrapper_damage,half_load,kde_count_bank,"s/^    if (ram_ce) begin$$/    if (1'b1) begin/")
	$(call memories_wrapper_damage,quarter_swap,kde_lookup_bank,'s/(rquarter == q)/({rquarter[0]$(comma) rquarter[1]} == q)/')

# SRAM CLOCK GATING AND MACRO SELECT
# The workload at 1.0 ns on the patched RTL and testbench, with the activity probe on each of the 24
# macros and the select probe on each wrapper. Every macro must be clocked only with ce_in high, a
# count-bank access must enable exactly one of its two macros, a lookup read exactly one quarter and a
# line write all four.
MEMORIES_GATING_DIR := $(MEMORIES_RTL_CHECKS)/gating
MEMORIES_MACRO_COUNT := 24
MEMORIES_ACTIVITY = ACTIVITY_MODELS='$(MEMORIES_MODELS) tb/cells/asap7_cells.v' \
  ACTIVITY_PROBE='scripts/activity_probe.sv memories/select_probe.sv' ACTIVITY_BENCH=$(MEMORIES_SRC)/tb/kde_engine_tb.sv \
  ACTIVITY_RUN='+test=workload +period_ns=1 +case_dir=$(MEMORIES_SRC)/tests/cases'

# $(1) folder, $(2) RTL files
memories_gating = $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) memories-sram-gating-run $(MEMORIES_ACTIVITY) \
  GATING_DIR=$(1) GATING_RTL='$(2)'

.PHONY: memories-sram-gating memories-sram-gating-fails memories-sram-gating-run
memories-sram-gating: memories-sources $(LP_GATING_MODELS)
	@mkdir -p $(MEMORIES_GATING_DIR)
	$(call memories_gating,$(MEMORIES_GATING_DIR)/release_1_7,$(MEMORIES_RTL)) > $(MEMORIES_GATING_DIR)/release_1_7.log 2>&1 \
	  || { tail -n 30 $(MEMORIES_GATING_DIR)/release_1_7.log; exit 1; }
	cat $(MEMORIES_GATING_DIR)/release_1_7/shares.txt

memories-sram-gating-run:
	$(call activity_run,$(GATING_DIR),$(LP_GATING_MODELS) $(GATING_RTL),$(ACTIVITY_BENCH),)
	python3 scripts/activity_shares.py $(GATING_DIR)/workload.log --gated --select --macros $(MEMORIES_MACRO_COUNT) \
	  --title "SRAM gating and macro select, release 1.7's RTL at the workload" > $(GATING_DIR)/shares.txt \
	  || { cat $(GATING_DIR)/shares.txt; exit 1; }

# Damaged copies: every SRAM gate held open, count-bank reads that enable both halves, and lookup
# reads that enable all four quarters
# $(1) name, $(2) damaged file, $(3) sed program, $(4) the failure that the damage must cause
define memories_gating_damage
	@mkdir -p $(MEMORIES_GATING_DIR)/fail/$(1)/rtl
	cp $(MEMORIES_RTL) $(MEMORIES_GATING_DIR)/fail/$(1)/rtl/
	sed -i -e $(3) $(MEMORIES_GATING_DIR)/fail/$(1)/rtl/$(2).sv
	@! cmp -s $(MEMORIES_SRC)/rtl/$(2).sv $(MEMORIES_GATING_DIR)/fail/$(1)/rtl/$(2).sv || { echo "$(1): the damage did not apply"; exit 1; }
	$(call expect_failure,$@,$(MEMORIES_GATING_DIR)/fail/$(1).log,$(4),$(call memories_gating,$(MEMORIES_GATING_DIR)/fail/$(1),$(addprefix \
	  $(MEMORIES_GATING_DIR)/fail/$(1)/rtl/,$(notdir $(MEMORIES_RTL)))))
endef

memories-sram-gating-fails: FAIL_DIR := $(MEMORIES_GATING_DIR)/fail
memories-sram-gating-fails: memories-sources $(LP_GATING_MODELS)
	$(call memories_gating_damage,open,kde_sram_icg,'s/\.ENA  (enable)/.ENA  (1'"'"'b1)/',SRAM GATING FAIL)
	$(call memories_gating_damage,halves,kde_count_bank,'/assign half_ce/s/ram_ce &/ram_ce \& ~ram_we | ram_ce \&/g',MACRO SELECT FAIL)
	$(call memories_gating_damage,quarters,kde_lookup_bank,'s/assign quarter_ce\[q\] = .*/assign quarter_ce[q] = we | re;/',MACRO SELECT FAIL)

# RESET LENGTHS AT 1.0 NS
# Release 1.7's RTL at a clk_core period of 1.0 ns, with both resets at the interface specification's
# minimum lengths for that period (9 clk_core and 3 clk_fab cycles)
MEMORIES_RESET_DIR := $(MEMORIES_RTL_CHECKS)/reset_length
MEMORIES_RESET_BIN := $(MEMORIES_RESET_DIR)/obj/reset_length_tb
MEMORIES_RESET_MODELS = $(MEMORIES_MODELS) tb/cells/asap7_cells.v $(LP_GATING_MODELS)
MEMORIES_RESET_RTL = $(filter-out %/kde_sync.sv,$(MEMORIES_RTL))

$(MEMORIES_RESET_BIN): $(MEMORIES_SRC)/applied $(LP_GATING_MODELS) $(MEMORIES_MODELS) $(RESET_LENGTH_BENCH) memories/rtl_checks.mk
	@mkdir -p $(MEMORIES_RESET_DIR)
	rm -rf $(MEMORIES_RESET_DIR)/obj
	verilator --binary --timing -Wno-fatal --timescale 1ns/100fs --x-assign unique --x-initial unique \
	  -j $(RESET_LENGTH_JOBS) --top-module reset_length_tb -GCORE_PERIOD=1.0 -Mdir $(MEMORIES_RESET_DIR)/obj -o reset_length_tb \
	  $(MEMORIES_RESET_MODELS) $(MEMORIES_RESET_RTL) $(RESET_LENGTH_BENCH) > $(MEMORIES_RESET_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(MEMORIES_RESET_DIR)/build.log; exit 1; }

memories_reset_run = $(MEMORIES_RESET_BIN) +verilator+seed+$(1) +verilator+rand+reset+2 +verilator+quiet +seed=$(1) \
  +trials=$(RESET_LENGTH_TRIALS) $(2) +core_reset_cycles=9 2>&1 | awk '!/^- / { print; last = $$0 } END { exit last != "RESET LENGTH PASS" }'

.PHONY: memories-reset-length memories-reset-length-fails
memories-reset-length: memories-sources $(MEMORIES_RESET_BIN)
	@failed=""; \
	for seed in $(RESET_LENGTH_SEEDS); do \
	  ( $(call memories_reset_run,$$seed,) > $(MEMORIES_RESET_DIR)/seed_$$seed.log ) & \
	done; \
	wait; \
	for seed in $(RESET_LENGTH_SEEDS); do \
	  echo "seed $$seed: $$(tail -n 1 $(MEMORIES_RESET_DIR)/seed_$$seed.log)"; \
	  if [ "$$(tail -n 1 $(MEMORIES_RESET_DIR)/seed_$$seed.log)" != "RESET LENGTH PASS" ]; then \
	    grep -m 10 '^FAIL' $(MEMORIES_RESET_DIR)/seed_$$seed.log; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RESET LENGTH FAIL: seeds$$failed"; exit 1; fi; \
	echo "RESET LENGTH PASS: seeds $(RESET_LENGTH_SEEDS) at 1.0 ns"

# Both resets too short: 4 clk_core cycles and 1 clk_fab cycle
memories-reset-length-fails: FAIL_DIR := $(MEMORIES_RESET_DIR)/fail
memories-reset-length-fails: memories-sources $(MEMORIES_RESET_BIN)
	$(call expect_failure,$@,$(MEMORIES_RESET_DIR)/fail/short.log,RESET LENGTH FAIL,$(call memories_reset_run,1,+core_reset_cycles=4 +fab_reset_cycles=1))

# LOOKUP GRANTS
# The workload at 1.0 ns with the grant probe on release 1.5's RTL and on release 1.7's. The power
# window of the sign-off configuration runs from the grant of frame 0 to that of frame 2, so the
# grants must fall at the same times on both.
MEMORIES_GRANTS_DIR := $(MEMORIES_RTL_CHECKS)/grants
MEMORIES_GRANT_FILES := $(MEMORIES_GRANTS_DIR)/release_1_5/grants.txt $(MEMORIES_GRANTS_DIR)/release_1_7/grants.txt

# $(1) release 1.5's grants, $(2) release 1.7's
memories_grant_compare = ( test "$$(grep -c '^GRANT' $(1))" -ge 3 || { echo "GRANTS FAIL: fewer than three grants in $(1)"; exit 1; }; \
  if diff $(1) $(2); then echo "GRANTS PASS: $$(grep -c '^GRANT' $(2)) grants at release 1.5's times"; \
  else echo "GRANTS FAIL: release 1.7's grants differ from release 1.5's"; exit 1; fi )

.PHONY: memories-grants memories-grants-fails memories-grant-run
memories-grants: memories-sources align-sources $(LP_GATING_MODELS)
	@mkdir -p $(MEMORIES_GRANTS_DIR)
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) memories-grant-run GRANT_DIR=$(MEMORIES_GRANTS_DIR)/release_1_5 \
	  GRANT_RTL='$(ALIGN_RTL)' ACTIVITY_BENCH=$(ALIGN_SRC)/tb/kde_engine_tb.sv \
	  ACTIVITY_RUN='+test=workload +period_ns=1 +case_dir=$(ALIGN_SRC)/tests/cases' \
	  > $(MEMORIES_GRANTS_DIR)/release_1_5.log 2>&1 || { tail -n 20 $(MEMORIES_GRANTS_DIR)/release_1_5.log; exit 1; }
	$(MAKE) --no-print-directory -f $(TOP_MAKEFILE) memories-grant-run GRANT_DIR=$(MEMORIES_GRANTS_DIR)/release_1_7 \
	  GRANT_RTL='$(MEMORIES_RTL)' $(MEMORIES_ACTIVITY) \
	  > $(MEMORIES_GRANTS_DIR)/release_1_7.log 2>&1 || { tail -n 20 $(MEMORIES_GRANTS_DIR)/release_1_7.log; exit 1; }
	cat $(MEMORIES_GRANTS_DIR)/release_1_7/grants.txt
	@$(call memories_grant_compare,$(MEMORIES_GRANTS_DIR)/release_1_5/grants.txt,$(MEMORIES_GRANTS_DIR)/release_1_7/grants.txt)

memories-grant-run:
	$(call activity_run,$(GRANT_DIR),$(LP_GATING_MODELS) $(GRANT_RTL),$(ACTIVITY_BENCH) scripts/grant_probe.sv,)
	grep -q '^BENCH PASS' $(GRANT_DIR)/workload.log || { tail -n 20 $(GRANT_DIR)/workload.log; exit 1; }
	grep '^GRANT' $(GRANT_DIR)/workload.log > $(GRANT_DIR)/grants.txt

# Release 1.7's grants of the last run with the grant of frame 1 one cycle late
memories-grants-fails: FAIL_DIR := $(MEMORIES_GRANTS_DIR)/fail
memories-grants-fails:
	@for file in $(MEMORIES_GRANT_FILES); do test -s $$file || { echo "$$file is missing: run make memories-grants"; exit 1; }; done
	@mkdir -p $(FAIL_DIR)
	awk '$$2 == 1 { $$4 = sprintf("%.1f", $$4 + 1) } { print }' $(MEMORIES_GRANTS_DIR)/release_1_7/grants.txt > $(FAIL_DIR)/grants.txt
	$(call expect_failure,$@,$(FAIL_DIR)/grants.log,GRANTS FAIL: release 1.7.s grants differ,$(call memories_grant_compare,$(MEMORIES_GRANTS_DIR)/release_1_5/grants.txt,$(FAIL_DIR)/grants.txt))

# FUNCTION GROUPS
# The sign-off command's function groups on release 1.7's patched sources, for CI. They report in a
# folder of their own, so that the full sign-off run's reports stay.
.PHONY: memories-function
memories-function: memories-sources
	signoff run signoff/kde_engine_memories.toml --only lock,design,bench,mutants,coverage -j $(THREADS) \
	  --out $(MEMORIES_RTL_CHECKS)/function
