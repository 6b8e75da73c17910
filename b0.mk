# B0 stepping: copies of the RTL and the testbench with the patches of eco/

B0_DIR := build/b0
B0_PATCHES := $(wildcard eco/b0_rtl.patch eco/b0_tb.patch)
B0_SOURCES := $(sort $(wildcard rtl/* tb/*))

# The copies are made again only when a source or a patch changes in content
$(B0_DIR)/sources.stamp: FORCE
	@$(STAMP) $@ $(B0_SOURCES) $(B0_PATCHES)

# A hunk that no longer matches its context exactly fails, rather than
# landing a few lines away
$(B0_DIR)/sources.done: $(B0_DIR)/sources.stamp
	rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb
	cp -r rtl tb $(B0_DIR)
	for patch in $(B0_PATCHES); do \
	  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(B0_DIR) < $$patch || exit 1; \
	done
	touch $@

b0-sources: $(B0_DIR)/sources.done

# The predicate_b0 run on the A0 RTL, which must fail at exactly the data
# words that the B0 change alters
EXPECTATION_DIR := $(CHECKS_DIR)/b0_expectation
EXPECTATION_RTL_FILES ?= $(sort $(wildcard rtl/*.v))

b0-expectation:
	mkdir -p $(EXPECTATION_DIR)
	python3 checks/cell_models.py --out $(EXPECTATION_DIR) --models $(CELL_MODELS)
	{ cat $(EXPECTATION_DIR)/cells.f; printf '%s\n' $(SIM_MACROS) $(EXPECTATION_RTL_FILES) tb/pea_tb.sv; } \
	  > $(EXPECTATION_DIR)/files.f
	$(call CHECK_SIM,$(EXPECTATION_DIR)/files.f,pea_tb) +test=predicate_b0 > $(EXPECTATION_DIR)/sim.log 2>&1; \
	  python3 checks/b0_expectation.py --log $(EXPECTATION_DIR)/sim.log --status $$?

CHECKS += b0-expectation

.PHONY: b0-sources b0-expectation
