# Landing checks, run by .ci/run on a clean checkout

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

.PHONY: ci model-check function-check eco-function-check early-check

ci: model-check function-check eco-function-check engine-assertions place check shift-hold-proof equiv early-check
	@echo "ci: model, function (release 1.0 and 1.1), engine assertion, flow, floorplan, shift hold, equivalence and early" \
		"checks passed"

model-check:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/schedule_proof.py

# Lock, design rules, every bench run, coverage and mutants; SIGNOFF OPEN and PARTIAL exit 0
function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

# The same on release 1.1's patched RTL and bench
eco-function-check: eco-source
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
		--out build/signoff/ci-eco-function

early-check: $(BUILD)/2_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early
