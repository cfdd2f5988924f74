# Release 1.1: the output mask as an ECO on release 1.0's routed database

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN_JSON := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-source

# Release 1.0's RTL and bench, copied and patched; the committed rtl/ and tb/ stay as they are
eco-source: $(ECO_SOURCE)/patched.stamp

$(ECO_SOURCE)/patched.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch_file in $(ECO_PATCHES); do \
		if [ -s $$patch_file ]; then patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; fi; \
	done
	touch $@
