HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
# The views' constraints stay outside the pattern kde_engine.*.sdc, which every layout stage hashes
SDC_VIEWS := constraints/kde_engine_views.sdc
# A release whose memories differ names its settings in HANDOFF_SETTINGS
HANDOFF_SETTINGS ?=
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/settings_back.tcl flow/checks.tcl $(HANDOFF_SETTINGS)
HANDOFF_ENV := FLOW_OUT=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SDC_VIEWS=$(SDC_VIEWS) SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
               HANDOFF_SETTINGS=$(HANDOFF_SETTINGS)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/kde_engine.,lef ss.lib ff.lib shift_ss.lib shift_ff.lib ss.spef ff.spef \
                   func.sdc shift.sdc v gds)
HANDOFF_COUNTS := $(HANDOFF_LOGS)/func.counts $(HANDOFF_LOGS)/shift.counts

.PHONY: handoff handoff-fails
handoff: $(HANDOFF_LOGS)/check.log

# $(1) step, $(2) session name, $(3) log, $(4) more variables
define handoff_session
	@mkdir -p $(HANDOFF_LOGS)
	$(HANDOFF_ENV) HANDOFF_STEP=$(1) $(4) /usr/bin/time -f "handoff $(2) %e s" \
	  $(PNR) flow/handoff.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	tail -1 $(3)
endef

.PRECIOUS: $(STAMPS)/handoff_%.hash
$(STAMPS)/handoff_%.hash: $(FLOW_DIR)/final/kde_engine.gds FORCE
	$(call stamp,$(FLOW_DIR)/eco.odb $(HANDOFF_SCRIPTS) $(SDC_FILES) $(SDC_VIEWS) tools/tools.mk,$*)

# FUNCTIONAL MODELS AND PARASITICS, ONE CORNER A SESSION
# The abstract comes with the slow corner
$(HANDOFF_DIR)/kde_engine.ss.lib $(HANDOFF_DIR)/kde_engine.ss.spef $(HANDOFF_DIR)/kde_engine.lef &: $(STAMPS)/handoff_func_ss.hash
	$(call handoff_session,model,func_ss,$(HANDOFF_LOGS)/func_ss.log,HANDOFF_MODE=func HANDOFF_CORNER=ss)

$(HANDOFF_DIR)/kde_engine.ff.lib $(HANDOFF_DIR)/kde_engine.ff.spef &: $(STAMPS)/handoff_func_ff.hash
	$(call handoff_session,model,func_ff,$(HANDOFF_LOGS)/func_ff.log,HANDOFF_MODE=func HANDOFF_CORNER=ff)

# SHIFT MODELS
# Timed on the parasitics of the functional session at the same corner
$(HANDOFF_DIR)/kde_engine.shift_%.lib: $(STAMPS)/handoff_shift_%.hash $(HANDOFF_DIR)/kde_engine.%.spef
	$(call handoff_session,model,shift_$*,$(HANDOFF_LOGS)/shift_$*.log,HANDOFF_MODE=shift HANDOFF_CORNER=$*)

# CONSTRAINTS OF EACH MODE, WRITTEN BY THE TIMER
# The port delays follow the routed clock tree, so the SDC is read on the routed database with the
# slow corner's parasitics. The counts of the project's SDC go to the check.
$(HANDOFF_DIR)/kde_engine.func.sdc $(HANDOFF_LOGS)/func.counts &: $(STAMPS)/handoff_func_sdc.hash $(HANDOFF_DIR)/kde_engine.ss.spef
	$(call handoff_session,sdc,func_sdc,$(HANDOFF_LOGS)/func_sdc.log,HANDOFF_MODE=func HANDOFF_CORNER=ss HANDOFF_SDC=$(SDC_FUNC))

$(HANDOFF_DIR)/kde_engine.shift.sdc $(HANDOFF_LOGS)/shift.counts &: $(STAMPS)/handoff_shift_sdc.hash $(HANDOFF_DIR)/kde_engine.ss.spef
	$(call handoff_session,sdc,shift_sdc,$(HANDOFF_LOGS)/shift_sdc.log,HANDOFF_MODE=shift HANDOFF_CORNER=ss HANDOFF_SDC=$(SDC_SHIFT))

# NETLIST AND GDS
$(HANDOFF_DIR)/kde_engine.v: $(FLOW_DIR)/final/kde_engine.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final/kde_engine.v $@

$(HANDOFF_DIR)/kde_engine.gds: $(FLOW_DIR)/final/kde_engine.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# CHECK
# Every view is read back on each call, and the manifest is written once all pass
$(HANDOFF_LOGS)/check.log: $(HANDOFF_VIEWS) $(HANDOFF_COUNTS) flow/handoff_check.tcl FORCE
	$(call handoff_session,check,check,$@.tmp)
	mv $@.tmp $@
	cat $(HANDOFF_DIR)/manifest.txt

# FAILURE TEST
# A copy of the views with the first net taken out of the SS parasitics and the first signal pin out
# of the abstract. The check must fail on exactly these two faults.
HANDOFF_FAIL_DIR := $(FLOW_DIR)/handoff_fail
handoff-fails: $(HANDOFF_LOGS)/check.log
	rm -rf $(HANDOFF_FAIL_DIR) && mkdir -p $(HANDOFF_FAIL_DIR)/logs
	cp $(HANDOFF_COUNTS) $(HANDOFF_FAIL_DIR)/logs/
	ln -s $(abspath $(filter-out %.lef %.ss.spef,$(HANDOFF_VIEWS))) $(HANDOFF_FAIL_DIR)/
	awk '/^\*D_NET/ { nets++; if (nets == 1) skip = 1 } !skip { print } skip && /^\*END/ { skip = 0 }' \
	  $(HANDOFF_DIR)/kde_engine.ss.spef > $(HANDOFF_FAIL_DIR)/kde_engine.ss.spef
	awk '/^  PIN / && !done && $$2 !~ /^(VDD|VSS)$$/ { skip = $$2; done = 1 } !skip { print } skip && $$1 == "END" && $$2 == skip { skip = "" }' \
	  $(HANDOFF_DIR)/kde_engine.lef > $(HANDOFF_FAIL_DIR)/kde_engine.lef
	@log=$(HANDOFF_FAIL_DIR)/logs/check.log; \
	if $(HANDOFF_ENV) HANDOFF_DIR=$(HANDOFF_FAIL_DIR) HANDOFF_STEP=check $(PNR) flow/handoff.tcl > $$log 2>&1; then \
	  echo "$@: the check passed the damaged views"; exit 1; \
	fi; \
	grep 'HANDOFF FAIL' $$log; \
	if grep -q 'HANDOFF FAIL: kde_engine.lef lacks 1 ports' $$log \
	   && grep -q 'HANDOFF FAIL: 1 loaded drivers of the netlist lack parasitics in kde_engine.ss.spef' $$log \
	   && [ "$$(grep -c 'HANDOFF FAIL' $$log)" = 2 ]; then \
	  echo "$@: the check failed on the damaged views as it should"; \
	else \
	  echo "$@: the check failed for another reason than the damage"; tail -n 15 $$log; exit 1; \
	fi
