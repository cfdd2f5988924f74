# Own checks that count flops, on a layout with spare cells, and their failures on faulty copies of it

SPARE_CHECK_DEF ?= build/spare/final.def
SPARE_CHECK_ODB ?= build/spare/final.odb
SPARE_CHECK_CHAINS ?= build/spare/scan_chains.txt
SPARE_CHECK_DIR ?= build/spare/checks/own
SPARE_BAD_DIR ?= build/spare_bad
SPARE_LEF_DIR = $(PLATFORM_DIR)/lef

.PHONY: spare-own-checks spare-checks-bad

# Layout netlist, untimed endpoints and clock report of one layout into a folder
# $(1) DEF, $(2) folder
spare_netlist = NETLIST_DEF=$(1) NETLIST_FILE=$(2)/layout.v $(PNR_RUN) flow/layout_netlist.tcl \
	> $(2)/layout_netlist.log 2>&1 || { tail -5 $(2)/layout_netlist.log; exit 1; }
spare_untimed = rm -f $(2)/untimed/2_check_setup.rpt $(2)/untimed/2_untimed.rpt && \
	REPORTS_DIR=$(2)/untimed UNTIMED_LAYOUT=$(1) $(PNR_RUN) $(PNR_LOG_OPTION) $(2)/untimed/untimed_report.log \
	flow/untimed_report.tcl > /dev/null
spare_clock_report = $(PYTHON) scripts/clock_report.py --def $(1) --lef-dir $(SPARE_LEF_DIR) --sdc $(FUNC_SDC) \
	--tcl flow/clock_arrivals.tcl --timer "$(PNR_RUN)" --skew-tcl flow/clock_skew.tcl --scan-sdc $(SCAN_SDC) \
	--scan-chains $(SPARE_CHECK_CHAINS) --out-dir $(2)/clock --report $(2)/clock_report.rst

spare-own-checks:
	@for file in $(SPARE_CHECK_DEF) $(SPARE_CHECK_ODB) $(SPARE_CHECK_CHAINS); do \
		test -s $$file || { echo "spare-own-checks: FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(SPARE_CHECK_DIR)/untimed
	$(PYTHON) scripts/gated_share.py --def $(SPARE_CHECK_DEF) --lef-dir $(SPARE_LEF_DIR)
	$(PYTHON) scripts/slvt_share.py --def $(SPARE_CHECK_DEF) --lef-dir $(SPARE_LEF_DIR)
	$(call spare_netlist,$(SPARE_CHECK_DEF),$(SPARE_CHECK_DIR))
	$(PYTHON) scripts/scan_order.py --netlist $(SPARE_CHECK_DIR)/layout.v --chains $(SPARE_CHECK_CHAINS) \
		--def $(SPARE_CHECK_DEF) --lef-dir $(SPARE_LEF_DIR)
	$(call spare_untimed,$(SPARE_CHECK_ODB),$(SPARE_CHECK_DIR))
	$(PYTHON) scripts/check_flow.py --setup-only --reports $(SPARE_CHECK_DIR)/untimed --def $(SPARE_CHECK_DEF) \
		--lef-dir $(SPARE_LEF_DIR)
	$(call spare_clock_report,$(SPARE_CHECK_DEF),$(SPARE_CHECK_DIR))

# A case passes only if its check fails and names a spare fault as the reason; a check that passes, or fails on
# something else such as a missing file, fails the target.
# $(1) case, $(2) pattern of the reason, $(3) command
spare_bad_case = $(3) > $(SPARE_BAD_DIR)/$(1).log 2>&1; status=$$?; \
	reason=$$(grep -m1 -E "$(2)" $(SPARE_BAD_DIR)/$(1).log); \
	if [ $$status -eq 0 ]; then echo "spare-checks-bad: FAIL: $(1) passed a faulty spare"; exit 1; fi; \
	if [ -z "$$reason" ]; then echo "spare-checks-bad: FAIL: $(1) failed for another reason"; \
		tail -3 $(SPARE_BAD_DIR)/$(1).log; exit 1; fi; \
	echo "spare-checks-bad: $(1) failed as it must: $$reason"

SPARE_FAULT := ^FAIL: spare cell fault
SPARE_ON_CHAIN := ^chain [0-9]+: the spare flop

# Faulty copies: a spare flop's clock pin on a clock leaf net with D still tied, a spare's input left open, and a
# spare flop stitched into a chain with its clock and D tied
spare-checks-bad:
	@for file in $(SPARE_CHECK_DEF) $(SPARE_CHECK_CHAINS); do \
		test -s $$file || { echo "spare-checks-bad: FAIL: no $$file"; exit 1; }; done
	@mkdir -p $(SPARE_BAD_DIR)/untimed
	$(PYTHON) scripts/spare_cells.py --def $(SPARE_CHECK_DEF) --lef-dir $(SPARE_LEF_DIR) \
		--chains $(SPARE_CHECK_CHAINS) --faulty-dir $(SPARE_BAD_DIR)
	@$(call spare_bad_case,gated_share,$(SPARE_FAULT),$(PYTHON) scripts/gated_share.py \
		--def $(SPARE_BAD_DIR)/clock_on_leaf.def --lef-dir $(SPARE_LEF_DIR))
	@$(call spare_bad_case,clock_report,$(SPARE_FAULT),$(call spare_clock_report,\
		$(SPARE_BAD_DIR)/clock_on_leaf.def,$(SPARE_BAD_DIR)))
	$(call spare_untimed,$(SPARE_BAD_DIR)/clock_on_leaf.def,$(SPARE_BAD_DIR))
	@$(call spare_bad_case,check_flow,$(SPARE_FAULT),$(PYTHON) scripts/check_flow.py --setup-only \
		--reports $(SPARE_BAD_DIR)/untimed --def $(SPARE_BAD_DIR)/clock_on_leaf.def --lef-dir $(SPARE_LEF_DIR))
	@$(call spare_bad_case,slvt_share,$(SPARE_FAULT),$(PYTHON) scripts/slvt_share.py \
		--def $(SPARE_BAD_DIR)/open_input.def --lef-dir $(SPARE_LEF_DIR))
	$(call spare_netlist,$(SPARE_BAD_DIR)/on_chain.def,$(SPARE_BAD_DIR))
	@$(call spare_bad_case,scan_order,$(SPARE_ON_CHAIN),$(PYTHON) scripts/scan_order.py \
		--netlist $(SPARE_BAD_DIR)/layout.v --chains $(SPARE_CHECK_CHAINS) --def $(SPARE_BAD_DIR)/on_chain.def \
		--lef-dir $(SPARE_LEF_DIR))
	@echo "spare-checks-bad: every check failed on its faulty layout, as it must"
