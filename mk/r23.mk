# Release 2.3: release 2.2's function with the restart and crossing mends, laid out anew by release 2.0's flow and
# given release 2.1's spare cells, all in its own folder

R23_SIGNOFF_CONFIG := signoff/$(DESIGN)_r23.toml
R23_ABSTRACT_DIR = $(ABSTRACT_DIR)/release_2.3

R23_SDC_DIR := constraints/release_2.3
R23_LOWPOWER_SETTINGS := flow/lowpower_settings.tcl flow/r23_settings.tcl

# Release 2.0's and 2.1's targets, pointed at this release's sources, constraints, layout settings and folders.
# The synthesis without gates, which the proofs go through, takes release 1.1's folder variable.
R23_MAKE = $(MAKE) --no-print-directory SDC_DIR=$(R23_SDC_DIR) LOWPOWER_SETTINGS="$(R23_LOWPOWER_SETTINGS)" \
	LOWPOWER_DIR=$(R23_DIR)/lowpower SPARE_DIR=$(R23_DIR)/spare \
	ECO_DIR=$(R23_DIR)/ungated ECO_DESIGN_JSON=$(R23_DESIGN_JSON) SPARE_SIGNOFF_CONFIG=$(R23_SIGNOFF_CONFIG) \
	SPARE_ABSTRACT_DIR=$(R23_ABSTRACT_DIR) SPARE_CHECK_DEF=$(R23_DIR)/spare/final.def \
	SPARE_CHECK_ODB=$(R23_DIR)/spare/final.odb SPARE_CHECK_CHAINS=$(R23_DIR)/spare/scan_chains.txt \
	SPARE_CHECK_DIR=$(R23_DIR)/spare/checks/own SPARE_BAD_DIR=$(R23_DIR)/spare_bad

.PHONY: r23 r23-place r23-handoff r23-abstract r23-picture r23-checks r23-equiv r23-place-check \
	r23-shift-hold-proof r23-equiv-placed r23-early-check r23-taps4 r23-mend-check r23-signoff

r23: r23-source
	$(R23_MAKE) spare

r23-place: r23-source
	$(R23_MAKE) lowpower-place

r23-handoff: r23-source
	$(R23_MAKE) spare-handoff

r23-abstract: r23-source
	$(R23_MAKE) spare-abstract

r23-picture: r23-source
	$(R23_MAKE) spare-picture

# Release 2.0's checks on the layout before the spares, and release 2.1's on the final one
r23-checks: r23-source
	$(R23_MAKE) lowpower-checks
	$(R23_MAKE) spare-checks

r23-equiv: r23-source
	$(R23_MAKE) spare-equiv

# The placed layout alone, for CI: flow and floorplan checks, shift hold, the placed netlist against the RTL and
# the early check
r23-place-check: r23-source
	$(R23_MAKE) lowpower-place-check

r23-shift-hold-proof: r23-source
	$(R23_MAKE) lowpower-shift-hold-proof

r23-equiv-placed: r23-source
	$(R23_MAKE) lowpower-equiv-placed

r23-early-check: r23-place
	$(SIGNOFF) run $(R23_SIGNOFF_CONFIG) --early $(R23_DIR)/lowpower/2_place.def -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-r23-early

# The runs of misaligned marks at TAPS 4. The cases' beats are TAPS 12's, so only their subband, frame and
# offset are compared, and the nominal latency there is 12 cycles shorter. R23_TAPS4_RTL takes other sources.
R23_TAPS4_DIR = $(R23_DIR)/taps4
R23_TAPS4_RTL ?= $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(R23_DESIGN_JSON))
R23_TAPS4_TESTS := mark_runs,mark_runs_fast

r23-taps4: r23-source $(CHECKS_DIR)/cells.v
	@mkdir -p $(R23_TAPS4_DIR)
	$(SIM_RUN) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(R23_TAPS4_RTL) $(R23_SOURCE)/tb/ring_agent.sv \
		$(R23_SOURCE)/tb/dedispersion_slice_tb.sv tests/taps4_override.sv $(SIM_TOP_OPTION) dedispersion_slice_tb \
		$(SIM_TOP_OPTION) taps_override +test=$(R23_TAPS4_TESTS) +no_beat_data +latency_nominal=7867 \
		+period_ns=0.9765625 > $(R23_TAPS4_DIR)/bench.log 2>&1; status=$$?; \
	grep -E "^BENCH (PASS|FAIL)|ERROR" $(R23_TAPS4_DIR)/bench.log | head -5; \
	if [ $$status -ne 0 ] || grep -q -E '$(SIM_ASSERT_PATTERN)' $(R23_TAPS4_DIR)/bench.log \
		|| ! grep -q "^BENCH PASS" $(R23_TAPS4_DIR)/bench.log; then \
		echo "r23-taps4: FAIL, see $(R23_TAPS4_DIR)/bench.log"; exit 1; fi
	@echo "r23-taps4: the runs of misaligned marks passed at TAPS 4"

# The new tests on the mended RTL, and on copies with each mend taken back, where each must fail
r23-mend-check: r23-source $(CHECKS_DIR)/cells.v
	$(PYTHON) scripts/mend_checks.py --design $(R23_DESIGN_JSON) --source $(R23_SOURCE) --sim "$(SIM_RUN)" \
		--top-option=$(SIM_TOP_OPTION) --fail-pattern '$(SIM_ASSERT_PATTERN)' --models $(CHECKS_DIR)/cells.v \
		$(MACRO_MODELS) --work $(R23_DIR)/mend_checks

# Whole sign-off of release 2.3 from a clean build
r23-signoff:
	rm -rf $(R23_DIR)
	$(MAKE) r23
	$(MAKE) r23-handoff
	$(SIGNOFF) run $(R23_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
	$(MAKE) r23-checks
	$(MAKE) r23-equiv
