# SPARE CELL CHECK
# Spare groups of the placed and final layouts against the group mix in spares/groups.tcl, their
# distance to the functional cells and the connection of every spare pin
SPARE_DEF ?= $(SPARES_FLOW)/final/kde_engine.def
SPARE_CHAINS ?= $(SPARES_FLOW)/scan_chains.json
SPARE_CHECKS = $(SPARES_DIR)/checks
SPARE_GROUPS := 54
# The specification's largest distance in um from a functional cell to a spare of each kind
SPARE_BOUND := 20
SPARE_CHECK = python3 scripts/spare_check.py --lef $(CHECK_LEFS) --groups-file spares/groups.tcl \
  --groups $(SPARE_GROUPS) --bound $(SPARE_BOUND)

.PHONY: spare-check spare-check-placed spare-check-fails
spare-check:
	@mkdir -p $(SPARE_CHECKS)
	$(SPARE_CHECK) --def $(SPARE_DEF) --chains $(SPARE_CHAINS) --table $(SPARE_CHECKS)/final.txt

# Before the chains are stitched, every spare flop's SI must sit on its own QN net
spare-check-placed:
	@mkdir -p $(SPARE_CHECKS)
	$(SPARE_CHECK) --def $(SPARES_FLOW)/placed.def --table $(SPARE_CHECKS)/placed.txt

# FAILURE TESTS
# Each damaged copy of the final DEF must fail on its own damage. All four run, and any one missed
# fails the target.
SPARE_DAMAGES := group-removed input-untied output-connected gate-off-tree
# Two digits, as in the instance names
SPARE_DAMAGE_GROUP := 17
.PHONY: $(addprefix spare-check-fails-,$(SPARE_DAMAGES))

spare-check-fails:
	@failed=""; \
	for damage in $(SPARE_DAMAGES); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spare-check-fails-$$damage || failed="$$failed $$damage"; \
	done; \
	if [ -n "$$failed" ]; then echo "SPARE FAILURE TESTS MISSED:$$failed"; exit 1; fi; \
	echo "the spare check failed on every damaged layout"

spare-check-fails-%: FAIL_DIR := $(SPARE_CHECKS)/fail

# $(1) damage, $(2) the failure it must cause
define spare_failure
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --def $(SPARE_DEF) --damage $(1) --group $(SPARE_DAMAGE_GROUP) --out $(FAIL_DIR)/$(1).def
	$(call expect_failure,$@,$(FAIL_DIR)/$(1).log,$(2),$(SPARE_CHECK) --def $(FAIL_DIR)/$(1).def --chains $(SPARE_CHAINS) --table $(FAIL_DIR)/$(1).txt)
endef

# Every cell of the group taken out, with its pins and the nets left without pins
spare-check-fails-group-removed:
	$(call spare_failure,group-removed,FAIL spare_g$(SPARE_DAMAGE_GROUP): group missing)

# Input B of the group's second NAND taken off the tie-low net
spare-check-fails-input-untied:
	$(call spare_failure,input-untied,FAIL spare_g$(SPARE_DAMAGE_GROUP)_nand1/B: input open)

# Output of the group's XOR joined to the first functional net of three pins or more
spare-check-fails-output-connected:
	$(call spare_failure,output-connected,FAIL spare_g$(SPARE_DAMAGE_GROUP)_xor/Y: output drives)

# Clock pin of the group's gate moved from the tree onto the output of one of the design's clock gates
spare-check-fails-gate-off-tree:
	$(call spare_failure,gate-off-tree,FAIL spare_g$(SPARE_DAMAGE_GROUP)_icg/CLK: not on the clock tree)
