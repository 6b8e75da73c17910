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

.PHONY: b0-sources
