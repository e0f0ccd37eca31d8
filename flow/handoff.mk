HANDOFF_DIR := $(FLOW_DIR)/handoff
# The views' constraints stay outside the pattern kde_engine.*.sdc, which every layout stage hashes
SDC_VIEWS := constraints/kde_engine_views.sdc
HANDOFF_SCRIPTS := flow/handoff.tcl flow/settings.tcl flow/settings_back.tcl flow/checks.tcl
HANDOFF_ENV := FLOW_OUT=$(FLOW_DIR) HANDOFF_DIR=$(HANDOFF_DIR) SDC_VIEWS=$(SDC_VIEWS)
HANDOFF_COPIES := $(addprefix $(HANDOFF_DIR)/kde_engine.,v gds func.sdc shift.sdc shared.sdc)

.PHONY: handoff
handoff: $(HANDOFF_DIR)/check.log

# $(1) step, $(2) log
define handoff_session
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) HANDOFF_STEP=$(1) /usr/bin/time -f "handoff $(1) %e s" $(PNR) flow/handoff.tcl > $(2) 2>&1 \
	  || { tail -20 $(2); exit 1; }
	tail -1 $(2)
endef

# TIMING MODEL AND PARASITICS, ONE CORNER A SESSION
# The abstract comes with the slow corner
$(STAMPS)/handoff_%.hash: $(FLOW_DIR)/final/kde_engine.gds FORCE
	$(call stamp,$(FLOW_DIR)/eco.odb $(HANDOFF_SCRIPTS) $(SDC_FILES) $(SDC_VIEWS) tools/tools.mk,$*)

$(HANDOFF_DIR)/kde_engine.ss.lib $(HANDOFF_DIR)/kde_engine.ss.spef $(HANDOFF_DIR)/kde_engine.lef &: $(STAMPS)/handoff_ss.hash
	$(call handoff_session,ss,$(HANDOFF_DIR)/ss.log)

$(HANDOFF_DIR)/kde_engine.ff.lib $(HANDOFF_DIR)/kde_engine.ff.spef &: $(STAMPS)/handoff_ff.hash
	$(call handoff_session,ff,$(HANDOFF_DIR)/ff.log)

# NETLIST, GDS AND CONSTRAINTS
# The shared constraints go along, since both modes source them from their own folder
$(HANDOFF_DIR)/kde_engine.v: $(FLOW_DIR)/final/kde_engine.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $(FLOW_DIR)/final/kde_engine.v $@

$(HANDOFF_DIR)/kde_engine.gds: $(FLOW_DIR)/final/kde_engine.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/kde_engine.%.sdc: constraints/kde_engine.%.sdc
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# CHECK
# Each view is read back: the abstract and both models must carry every port of the netlist
$(HANDOFF_DIR)/check.log: $(HANDOFF_DIR)/kde_engine.ss.lib $(HANDOFF_DIR)/kde_engine.ff.lib $(HANDOFF_COPIES)
	$(call handoff_session,check,$@.tmp)
	mv $@.tmp $@
	ls -l $(HANDOFF_DIR)/kde_engine.*
