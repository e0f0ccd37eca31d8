# SPARE CELL CHECK OF RELEASE 1.5
# Release 1.4's spare check on the ECO layout, with the spares that the ECO used taken from its own
# list. A cell whose nearest spare of a kind lies in a group that the ECO used up of that kind is
# reported with its distance to the next unused one. Every other cell keeps the bound.
ALIGN_SPARE_DEF = $(ALIGN_LAYOUT)/final/kde_engine.def
ALIGN_SPARE_CHAINS = $(ALIGN_LAYOUT)/scan_chains.json
ALIGN_SPARE_USED = $(ALIGN_LAYOUT)/align_spares.txt
ALIGN_SPARE_CHECKS = $(ALIGN_CHECKS_DIR)/spares

.PHONY: align-spare-check align-spare-check-fails
align-spare-check:
	@mkdir -p $(ALIGN_SPARE_CHECKS)
	$(SPARE_CHECK) --def $(ALIGN_SPARE_DEF) --chains $(ALIGN_SPARE_CHAINS) --used $(ALIGN_SPARE_USED) \
	  --table $(ALIGN_SPARE_CHECKS)/final.txt

# FAILURE TESTS
# Damaged copies of the ECO's list, layout and chain record. Group 20 holds the ECO's flop and the
# kinds that it used up. The damaged DEF is removed once its test has passed, as in release 1.4.
ALIGN_SPARE_GROUP := 20
ALIGN_SPARE_DAMAGED := spare_g$(ALIGN_SPARE_GROUP)
# A neighbour of group 20, one group pitch to the south
ALIGN_SPARE_NEIGHBOUR := 19
ALIGN_SPARE_DAMAGES := list-missing list-tied list-flop-tied list-resized list-renamed enable-moved input-open \
  output-open flop-clock neighbour-removed chain-swapped
.PHONY: $(addprefix align-spare-check-fails-,$(ALIGN_SPARE_DAMAGES))

align-spare-check-fails:
	@failed=""; \
	for damage in $(ALIGN_SPARE_DAMAGES); do \
	  $(MAKE) --no-print-directory -f $(TOP_MAKEFILE) align-spare-check-fails-$$damage || failed="$$failed $$damage"; \
	done; \
	if [ -n "$$failed" ]; then echo "ALIGN SPARE FAILURE TESTS MISSED:$$failed"; exit 1; fi; \
	echo "the spare check failed on every damaged list, layout and chain record of the ECO"

align-spare-check-fails-%: FAIL_DIR = $(ALIGN_SPARE_CHECKS)/fail

# $(1) test, $(2) the failure it must cause, $(3) DEF, $(4) chain record, $(5) list of used spares
define align_spare_expect
	$(call expect_failure,$@,$(FAIL_DIR)/$(1).log,$(2),$(SPARE_CHECK) --def $(3) --chains $(4) --used $(5) \
	  --table $(FAIL_DIR)/$(1).txt)
endef

# $(1) test, $(2) damage of the list, $(3) spare of group 20, $(4) the failure it must cause
define align_list_failure
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --used $(ALIGN_SPARE_USED) --def $(ALIGN_SPARE_DEF) --damage $(2) \
	  --group $(ALIGN_SPARE_GROUP) --cell $(3) --out $(FAIL_DIR)/$(1)_used.txt
	$(call align_spare_expect,$(1),$(4),$(ALIGN_SPARE_DEF),$(ALIGN_SPARE_CHAINS),$(FAIL_DIR)/$(1)_used.txt)
endef

# $(1) test, $(2) damage of the layout, $(3) group, $(4) the failure it must cause, $(5) a second one
define align_layout_failure
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --def $(ALIGN_SPARE_DEF) --damage $(2) --group $(3) --out $(FAIL_DIR)/$(1).def
	$(call align_spare_expect,$(1),$(4),$(FAIL_DIR)/$(1).def,$(ALIGN_SPARE_CHAINS),$(ALIGN_SPARE_USED))
	$(if $(5),$(call align_spare_expect,$(1)_second,$(5),$(FAIL_DIR)/$(1).def,$(ALIGN_SPARE_CHAINS),$(ALIGN_SPARE_USED)))
	@rm -f $(FAIL_DIR)/$(1).def
endef

# The line of the group's used NOR left out of the list
align-spare-check-fails-list-missing:
	$(call align_list_failure,list-missing,list-missing,nor0,FAIL $(ALIGN_SPARE_DAMAGED)_nor0: used spare missing from the list)

# The group's XOR added to the list, with every input still on the tie-low net
align-spare-check-fails-list-tied:
	$(call align_list_failure,list-tied,list-tied,xor,FAIL $(ALIGN_SPARE_DAMAGED)_xor: in the list of used spares.* every input is still on the tie-low net)

# The group's second flop added to the list, with D on the tie-low net and the gate on the tie-high net
align-spare-check-fails-list-flop-tied:
	$(call align_list_failure,list-flop-tied,list-tied,flop1,FAIL $(ALIGN_SPARE_DAMAGED)_flop1: in the list of used spares.* D is still on the tie-low net)

# The used NAND given in the list at the next drive strength
align-spare-check-fails-list-resized:
	$(call align_list_failure,list-resized,list-resized,nand1,FAIL .* line [0-9]+: $(ALIGN_SPARE_DAMAGED)_nand1 listed as NAND2x2.* the layout holds NAND2x1)

# The used AOI22 named in the list by an instance that the layout does not hold
align-spare-check-fails-list-renamed:
	$(call align_list_failure,list-renamed,list-renamed,aoi22,FAIL .* line [0-9]+: $(ALIGN_SPARE_DAMAGED)_aoi22_eco is not a spare of the layout)

# Enable of the group's gate moved from the tie-high net onto a functional net, while the list holds
# only the first flop
align-spare-check-fails-enable-moved:
	$(call align_layout_failure,enable-moved,enable-moved,$(ALIGN_SPARE_GROUP),FAIL $(ALIGN_SPARE_DAMAGED)_icg/ENA: on .* both flops of $(ALIGN_SPARE_DAMAGED) must be in the list of used spares .$(ALIGN_SPARE_DAMAGED)_flop1 is not)

# Input B of the used NAND taken off its net
align-spare-check-fails-input-open:
	$(call align_layout_failure,input-open,input-untied,$(ALIGN_SPARE_GROUP),FAIL $(ALIGN_SPARE_DAMAGED)_nand1/B: input open on a used spare)

# Output of the used NAND taken off its net
align-spare-check-fails-output-open:
	$(call align_layout_failure,output-open,output-open,$(ALIGN_SPARE_GROUP),FAIL $(ALIGN_SPARE_DAMAGED)_nand1/Y: output of a used spare drives nothing)

# Clock pin of the used flop moved from the gated clock net to the tree net that feeds the gate
align-spare-check-fails-flop-clock:
	$(call align_layout_failure,flop-clock,flop-clock-on-tree,$(ALIGN_SPARE_GROUP),FAIL $(ALIGN_SPARE_DAMAGED)_flop0/CLK: input on [^ ]+ .on the clk_core tree.* expected the gated clock net)

# Kinds that the ECO used up in group 20
ALIGN_SPARE_USED_UP := inv nand aoi22

# $(1) log name, $(2) the failure it must cause. The blank line ends each call's recipe lines.
define align_neighbour_expect
	$(call align_spare_expect,neighbour-removed_$(1),$(2),$(FAIL_DIR)/neighbour-removed.def,$(ALIGN_SPARE_CHAINS),$(ALIGN_SPARE_USED))

endef

# The neighbour group taken out. The cells that had their nearest spare there must fail the bound
# also for the kinds used up in group 20, while the cells nearest to group 20 are only reported.
align-spare-check-fails-neighbour-removed:
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --def $(ALIGN_SPARE_DEF) --damage group-removed --group $(ALIGN_SPARE_NEIGHBOUR) \
	  --out $(FAIL_DIR)/neighbour-removed.def
	$(foreach kind,$(ALIGN_SPARE_USED_UP),$(call align_neighbour_expect,$(kind),FAIL $(kind): .* um from the nearest unused spare $(kind) .* over $(SPARE_BOUND) um))
	$(call align_neighbour_expect,reserve,RESERVE GONE $(ALIGN_SPARE_DAMAGED) [a-z0-9]+: largest distance)
	@rm -f $(FAIL_DIR)/neighbour-removed.def

# The group's two flops swapped in the chain record, so the used flop's QN no longer reaches its successor
align-spare-check-fails-chain-swapped:
	@mkdir -p $(FAIL_DIR)
	python3 scripts/spare_damage.py --chains $(ALIGN_SPARE_CHAINS) --damage chain-swapped --group $(ALIGN_SPARE_GROUP) \
	  --out $(FAIL_DIR)/chain-swapped.json
	$(call align_spare_expect,chain-swapped,FAIL $(ALIGN_SPARE_DAMAGED)_flop0/QN: .* expected one of them on the way to $(ALIGN_SPARE_DAMAGED)_flop1/SI,$(ALIGN_SPARE_DEF),$(FAIL_DIR)/chain-swapped.json,$(ALIGN_SPARE_USED))
