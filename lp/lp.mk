# POWER RECOVERY (RELEASE 1.2)
# Release 1.2 is release 1.1's patched sources with one more RTL patch, the SRAM clock gates. The
# patch in lp/ is applied to a copy of the ECO's patched sources, and the whole flow runs from
# synthesis in a build folder of its own, with release 1.1's floorplan, pins and power grid.
ifndef SYNTH_SCRIPT
include tools/tools.mk
endif

LP_DIR ?= build/lp
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard lp/*.patch))
LP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("lp/design.json"))["files"]))')

.PHONY: lp-sources
lp-sources: $(LP_SRC)/applied

# The copy is made afresh whenever the ECO's sources or a patch of release 1.2 change in content
$(LP_DIR)/stamps/sources.hash: $(ECO_SRC)/applied FORCE
	$(call stamp,$(LP_PATCHES) $(ECO_DIR)/stamps/sources.hash,)

$(LP_SRC)/applied: $(LP_DIR)/stamps/sources.hash
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cd $(ECO_SRC) && cp -r --parents rtl tb model tests $(abspath $(LP_SRC))/
	for patch in $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@
