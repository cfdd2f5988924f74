# Release 2.0: a low-power layout of release 1.1's function, in its own folder, from release 1.0's scripts

include tools/lowpower.mk

LOWPOWER_DIR ?= build/lowpower
LOWPOWER_SIGNOFF_CONFIG := signoff/$(DESIGN)_lowpower.toml

# Local gates from the power analysis of release 1.1: groups of 8 bits and more, less the polyphase sums, which
# load on 87.5% of the workload's cycles, so that a gate would cost more than it saves. The transform region gets
# none: its latest register leaves 4.3 ps of the skew budget, and its gates would save little (190 bits).
LOCAL_GATE_MIN_BITS := 8
LOCAL_GATE_EXCEPT := u_pfb/even_re_sum u_pfb/even_im_sum u_pfb/odd_re_sum u_pfb/odd_im_sum u_engine u_spectral

# Release 1.1's standard-cell leakage at SS (run 26), which release 2.0's must stay under
RELEASE_1_1_LEAKAGE_MW := 0.6870

# Layout settings over release 1.0's, read in order
LOWPOWER_SETTINGS ?= flow/lowpower_settings.tcl

# Setup slack at the slow corner that the Vt recovery leaves on every path
VT_SWAP_MARGIN := 40

LOWPOWER_MAKE = LOCAL_GATE_MIN_BITS=$(LOCAL_GATE_MIN_BITS) LOCAL_GATE_EXCEPT="$(LOCAL_GATE_EXCEPT)" \
	VT_SWAP_MARGIN=$(VT_SWAP_MARGIN) $(LOWPOWER_EQUIV_ENV) $(MAKE) --no-print-directory BUILD=$(LOWPOWER_DIR) \
	DESIGN_JSON=$(ECO_DESIGN_JSON) SYNTH_SCRIPT=$(LOWPOWER_SYNTH_SCRIPT) SYNTH_SOURCES=$(LOWPOWER_SYNTH_SOURCES) \
	SYNTH_SETTINGS=" gates $(LOCAL_GATE_MIN_BITS) $(LOCAL_GATE_EXCEPT)" ECO_SETTINGS=" vt $(VT_SWAP_MARGIN)" \
	LAYOUT_SETTINGS="$(LOWPOWER_SETTINGS)" LAYOUT_PICTURE=$(LOWPOWER_DIR)/layout.png

.PHONY: lowpower lowpower-place lowpower-cts lowpower-route lowpower-handoff lowpower-abstract lowpower-picture \
	lowpower-checks lowpower-gated-share-bad lowpower-vt-swap-check lowpower-scan-order lowpower-equiv \
	lowpower-equiv-placed lowpower-signoff leakage-report

lowpower: eco-source
	$(LOWPOWER_MAKE) flow

lowpower-place: eco-source
	$(LOWPOWER_MAKE) place

lowpower-cts: eco-source
	$(LOWPOWER_MAKE) cts

lowpower-route: eco-source
	$(LOWPOWER_MAKE) route

# Hand-off views, pictures, own checks and equivalence by release 1.0's rules on this build
LOWPOWER_CHECKS := regional-gates clock-report gated-share slvt-share utilization clock-off clock-off-netlist reset-x reset-x-netlist \
	scan-sim shift-hold-proof reset-release

# Pins and outline are release 1.0's, so the LEF must equal the committed one
lowpower-handoff: lowpower
	$(LOWPOWER_MAKE) handoff
	cmp $(LOWPOWER_DIR)/handoff/$(DESIGN).lef $(ABSTRACT_DIR)/$(DESIGN).lef
	@echo "lowpower-handoff: the LEF equals release 1.0's"

LOWPOWER_ABSTRACT_DIR = $(ABSTRACT_DIR)/release_2.0

lowpower-abstract: lowpower-handoff
	@mkdir -p $(LOWPOWER_ABSTRACT_DIR)
	cp $(LOWPOWER_DIR)/handoff/*.lib $(LOWPOWER_ABSTRACT_DIR)/

lowpower-picture: lowpower
	$(LOWPOWER_MAKE) picture LAYOUT_PICTURE=$(LAYOUT_PICTURE)

# The regional share counts the four gates of the RTL alone: named with an inferred gate, the check must fail
lowpower-gated-share-bad: lowpower
	@gate=$$(awk '$$1 == "-" && $$3 ~ /^ICG/ && $$2 !~ /^u_gate_/ { print $$2; exit }' $(LOWPOWER_DIR)/final.def); \
	test -n "$$gate" || { echo "lowpower-gated-share-bad: FAIL: no inferred gate in the layout"; exit 1; }; \
	if $(PYTHON) scripts/gated_share.py --def $(LOWPOWER_DIR)/final.def --lef-dir $(PLATFORM_DIR)/lef \
		--regional-gate u_gate_pfb/u_icg --regional-gate u_gate_subband/u_icg \
		--regional-gate u_gate_transform/u_icg --regional-gate u_gate_output/u_icg \
		--regional-gate "$$(echo $$gate | tr -d '\\')"; then \
		echo "lowpower-gated-share-bad: FAIL: an inferred gate was counted as regional"; exit 1; \
	else echo "lowpower-gated-share-bad: the check refused the inferred gate $$gate, as it must"; fi

# No cell of the clock network among the Vt recovery's swaps
lowpower-vt-swap-check: lowpower
	$(PYTHON) scripts/vt_swap_check.py $(LOWPOWER_DIR)/reports/5_vt_swap_cells.txt --def $(LOWPOWER_DIR)/final.def \
		--lef-dir $(PLATFORM_DIR)/lef

# Chains of the final layout against the stitching table, ahead of the proofs
lowpower-scan-order: lowpower
	$(LOWPOWER_MAKE) $(LOWPOWER_DIR)/checks/layout.v
	$(PYTHON) scripts/scan_order.py --netlist $(LOWPOWER_DIR)/checks/layout.v --chains $(LOWPOWER_DIR)/scan_chains.txt

lowpower-checks: lowpower
	$(LOWPOWER_MAKE) $(LOWPOWER_CHECKS)
	$(MAKE) lowpower-gated-share-bad
	$(MAKE) lowpower-vt-swap-check
	$(MAKE) lowpower-scan-order
	$(LOWPOWER_MAKE) leakage-report LEAKAGE_MAX_MW=$(RELEASE_1_1_LEAKAGE_MW)

lowpower-equiv: lowpower eco-synth
	$(LOWPOWER_MAKE) equiv-final

# The placed netlist alone against the RTL, for CI
lowpower-equiv-placed: lowpower-place eco-synth
	$(LOWPOWER_MAKE) equiv-gated

# Whole sign-off of release 2.0 from a clean build
lowpower-signoff:
	rm -rf $(LOWPOWER_DIR)
	$(MAKE) lowpower
	$(MAKE) lowpower-handoff
	$(SIGNOFF) run $(LOWPOWER_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) lowpower-checks
	$(MAKE) lowpower-equiv

# Standard-cell leakage at the slow corner of any build's final layout (LEAKAGE_DEF for another), and below
# LEAKAGE_MAX_MW where that is given
LEAKAGE_DEF ?= $(BUILD)/final.def
LEAKAGE_MAX_MW ?=

leakage-report:
	@mkdir -p $(REPORTS_DIR)
	LEAKAGE_DEF=$(LEAKAGE_DEF) $(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/leakage_report.log flow/leakage_report.tcl \
		> /dev/null && grep "^FIGURE" $(LOG_DIR)/leakage_report.log | tee $(REPORTS_DIR)/leakage_report.txt
	@awk -v limit="$(LEAKAGE_MAX_MW)" '$$2 == "cell_leakage_ss_mw" { found = 1; value = $$3 } \
		END { if (!found) { print "leakage-report: FAIL: no cell leakage figure"; exit 1 } \
		if (limit != "" && value >= limit) { print "leakage-report: FAIL: " value " mW, not below " limit " mW"; exit 1 } }' \
		$(REPORTS_DIR)/leakage_report.txt
