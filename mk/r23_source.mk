# Release 2.3: restarts that keep reading the sample FIFO, and crossing words that no reset changes under the
# other side, as a fourth patch layer on release 2.2's sources

R23_DIR ?= build/r23
R23_SOURCE := $(R23_DIR)/src
R23_DESIGN_JSON := eco/release_2.3/design.json
R23_PATCHES := eco/rtl.patch eco/tb.patch eco/sync_clear/rtl.patch eco/sync_clear/tb.patch \
	eco/release_2.3/rtl.patch eco/release_2.3/tb.patch

.PHONY: r23-source r23-function-check

# Release 1.0's RTL and bench, with the patches of releases 1.1, 2.2 and 2.3 applied in order
r23-source: $(R23_SOURCE)/patched.stamp

$(R23_SOURCE)/patched.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(R23_PATCHES)
	rm -rf $(R23_SOURCE)
	mkdir -p $(R23_SOURCE)
	cp -r rtl tb $(R23_SOURCE)/
	for patch_file in $(R23_PATCHES); do \
		if [ -s $$patch_file ]; then patch -d $(R23_SOURCE) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; fi; \
	done
	touch $@

# Lock, design rules, every bench run, coverage and mutants on release 2.3's sources
r23-function-check: r23-source
	$(SIGNOFF) run signoff/$(DESIGN)_r23.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-r23-function
