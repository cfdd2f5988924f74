# Release 2.2: STATUS.sync_error cleared when the stream restarts, as a third patch layer on release 1.1's sources

METAL_DIR ?= build/metal
METAL_SOURCE := $(METAL_DIR)/src
METAL_DESIGN_JSON := eco/sync_clear/design.json
METAL_PATCHES := eco/rtl.patch eco/tb.patch eco/sync_clear/rtl.patch eco/sync_clear/tb.patch

.PHONY: metal-source metal-function-check

# Release 1.0's RTL and bench, with release 1.1's patches and then release 2.2's applied in order
metal-source: $(METAL_SOURCE)/patched.stamp

$(METAL_SOURCE)/patched.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(METAL_PATCHES)
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb $(METAL_SOURCE)/
	for patch_file in $(METAL_PATCHES); do \
		if [ -s $$patch_file ]; then patch -d $(METAL_SOURCE) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; fi; \
	done
	touch $@

# Lock, design rules, every bench run, coverage and mutants on release 2.2's sources
metal-function-check: metal-source
	$(SIGNOFF) run signoff/$(DESIGN)_metal.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-metal-function
