# Landing checks, run by .ci/run on a clean checkout

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

# r23-function-check is declared with its rule in mk/r23_source.mk and left off this list, because make takes
# a phony target that has no rule as done.
.PHONY: ci model-check function-check eco-function-check early-check lowpower-place-check lowpower-early-check \
	lowpower-shift-hold-proof

# CI checks the function of releases 1.0 and 2.3 and places release 2.3 alone, to stay near its 20-minute aim.
# Releases 1.1 to 2.2 are built and signed off at the commit that the README names, and eco-function-check,
# early-check and the lowpower targets stay for use by hand.
ci: model-check function-check r23-function-check r23-taps4 r23-mend-check engine-assertions r23-place-check \
		r23-shift-hold-proof r23-early-check r23-equiv-placed
	@echo "ci: model, function (releases 1.0 and 2.3, and 2.3's mark runs at TAPS 4 and mend checks) and" \
		"engine assertion checks passed, and on release 2.3's" \
		"placed layout the flow, floorplan, shift hold, early and equivalence checks"

model-check:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/schedule_proof.py

# Lock, design rules, every bench run, coverage and mutants; SIGNOFF OPEN and PARTIAL exit 0
function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# The same on release 1.1's patched RTL and bench, by hand; make eco-signoff runs these checks in its sign-off
eco-function-check: eco-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-eco-function

early-check: $(BUILD)/2_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early

# Release 2.0 through global placement and the stitch: flow and floorplan checks, its early check, and its
# placed netlist's equivalence with the RTL, through the synthesis netlists without and with the inferred gates
lowpower-place-check: lowpower-place
	$(LOWPOWER_MAKE) check

lowpower-shift-hold-proof: lowpower-place
	$(LOWPOWER_MAKE) shift-hold-proof

lowpower-early-check: lowpower-place
	$(SIGNOFF) run $(LOWPOWER_SIGNOFF_CONFIG) --early $(LOWPOWER_DIR)/2_place.def -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-lowpower-early
