# SPARE CELL CHECK
# Spare groups of the placed and final layouts against the group mix in spares/groups.tcl, their
# distance to the functional cells and the connection of every spare pin
SPARE_DEF ?= $(SPARES_FLOW)/final/kde_engine.def
SPARE_CHAINS ?= $(SPARES_FLOW)/scan_chains.json
SPARE_CHECKS = $(SPARES_DIR)/checks
SPARE_GROUPS := 54
# The specification's largest distance in um from a functional cell to a spare of each kind
SPARE_BOUND := 20
SPARE_MERGE_GAP ?= 0
SPARE_CHECK = python3 scripts/spare_check.py --lef $(CHECK_LEFS) --groups-file spares/groups.tcl \
  --groups $(SPARE_GROUPS) --bound $(SPARE_BOUND) --merge-gap $(SPARE_MERGE_GAP)

.PHONY: spare-check spare-check-placed spare-check-fails
spare-check:
	@mkdir -p $(SPARE_CHECKS)
	$(SPARE_CHECK) --def $(SPARE_DEF) --chains $(SPARE_CHAINS) --table $(SPARE_CHECKS)/final.txt

# Before the chains are stitched, every spare flop's SI must sit on its own QN net
spare-check-placed:
	@mkdir -p $(SPARE_CHECKS)
	$(SPARE_CHECK) --def $(SPARES_FLOW)/placed.def --table $(SPARE_CHECKS)/placed.txt

# FAILURE TESTS
# Each damaged copy of the final DEF or of the chain record must fail on its own damage. All of them
# run, and any one missed fails the target. A damaged DEF is removed once its test has passed, because
# each copy takes about 100 MB.
SPARE_DAMAGES := group-removed input-untied output-connected gate-off-tree enable-low flop-clock-on-tree \
  se-off qn-extra-load gate-inverted si-inverted chain-clock chain-swapped
# Two digits, as in the instance names. The group must be on clk_core.
SPARE_DAMAGE_GROUP := 17
SPARE_DAMAGED := spare_g$(SPARE_DAMAGE_GROUP)
.PHONY: $(addprefix spare-check-fails-,$(SPARE_DAMAGES))

spare-check-fails:
	@failed=""; \
	for damage in $(SPARE_DAMAGES); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) spare-check-fails-$$damage || failed="$$failed $$damage"; \
	done; \
	if [ -n "$$failed" ]; then echo "SPARE FAILURE TESTS MISSED:$$failed"; exit 1; fi; \
	echo "the spare check failed on every damaged layout and chain record"

spare-check-fails-%: FAIL_DIR := $(SPARE_CHECKS)/fail

# $(1) damage, $(2) log name, $(3) the failure it must cause
define spare_expect
	$(call expect_failure,$@,$(FAIL_DIR)/$(2).log,$(3),$(SPARE_CHECK) --def $(FAIL_DIR)/$(1).def --chains $(SPARE_CHAINS) --table $(FAIL_DIR)/$(2).txt)
endef

# $(1) damage, $(2) the failure it must cause, $(3) a second failure it must cause as well
define spare_failure
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --def $(SPARE_DEF) --damage $(1) --group $(SPARE_DAMAGE_GROUP) --out $(FAIL_DIR)/$(1).def
	$(call spare_expect,$(1),$(1),$(2))
	$(if $(3),$(call spare_expect,$(1),$(1)_second,$(3)))
	@rm -f $(FAIL_DIR)/$(1).def
endef

# $(1) damage of the chain record, $(2) the failure it must cause
define spare_chain_failure
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --chains $(SPARE_CHAINS) --damage $(1) --group $(SPARE_DAMAGE_GROUP) --out $(FAIL_DIR)/$(1).json
	$(call expect_failure,$@,$(FAIL_DIR)/$(1).log,$(2),$(SPARE_CHECK) --def $(SPARE_DEF) --chains $(FAIL_DIR)/$(1).json --table $(FAIL_DIR)/$(1).txt)
endef

# Every cell of the group taken out, with its pins and the nets left without pins. Its neighbours
# are then too far from the cells around the gap.
spare-check-fails-group-removed:
	$(call spare_failure,group-removed,FAIL $(SPARE_DAMAGED): group missing,FAIL [a-z0-9]+: .* um from the nearest spare [a-z0-9]+ .* over $(SPARE_BOUND) um)

# Input B of the group's second NAND taken off the tie-low net
spare-check-fails-input-untied:
	$(call spare_failure,input-untied,FAIL $(SPARE_DAMAGED)_nand1/B: input open)

# Output of the group's XOR joined to the first functional net of three pins or more
spare-check-fails-output-connected:
	$(call spare_failure,output-connected,FAIL $(SPARE_DAMAGED)_xor/Y: output drives)

# Clock pin of the group's gate moved from the tree onto the output of one of the design's clock gates
spare-check-fails-gate-off-tree:
	$(call spare_failure,gate-off-tree,FAIL $(SPARE_DAMAGED)_icg/CLK: not on the clock tree)

# Enable of the group's gate moved from the tie-high net to the tie-low net
spare-check-fails-enable-low:
	$(call spare_failure,enable-low,FAIL $(SPARE_DAMAGED)_icg/ENA: input on $(SPARE_DAMAGED)_low .*expected the tie-high net)

# Clock pin of the group's first flop moved from the gated clock net to the tree net that feeds the gate
spare-check-fails-flop-clock-on-tree:
	$(call spare_failure,flop-clock-on-tree,FAIL $(SPARE_DAMAGED)_flop0/CLK: input on [^ ]+ .on the clk_core tree.* expected the gated clock net)

# Scan enable of the group's second flop moved off the scan enable tree onto the tie-low net
spare-check-fails-se-off:
	$(call spare_failure,se-off,FAIL $(SPARE_DAMAGED)_flop1/SE: on $(SPARE_DAMAGED)_low.* not scan_en)

# Input A of the group's first inverter taken off the tie-low net and joined to the first flop's QN
spare-check-fails-qn-extra-load:
	$(call spare_failure,qn-extra-load,FAIL $(SPARE_DAMAGED)_flop0/QN: 2 loads)

# An inverter added between the tree and the clock pin of the group's gate
spare-check-fails-gate-inverted:
	$(call spare_failure,gate-inverted,FAIL $(SPARE_DAMAGED)_icg/CLK: .* carries clk_core inverted)

# One inverter put between the group's first flop's scan input and its driver
spare-check-fails-si-inverted:
	$(call spare_failure,si-inverted,FAIL $(SPARE_DAMAGED)_flop0/SI: an odd count of inverters \(1\) on the way)

# The group's first flop moved in the chain record from its clk_core chain into the clk_fab chain
spare-check-fails-chain-clock:
	$(call spare_chain_failure,chain-clock,FAIL $(SPARE_DAMAGED)_flop0: in the clk_fab chain .* clocked from clk_core)

# The group's two flops swapped in the chain record, so neither scan input comes from its predecessor
spare-check-fails-chain-swapped:
	$(call spare_chain_failure,chain-swapped,FAIL $(SPARE_DAMAGED)_flop[01]/SI: driven from .*/QN.* expected .*/QN)
