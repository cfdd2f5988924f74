# Landing checks, run by .ci/run on a clean checkout

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_JOBS ?= 8

.PHONY: ci model-check function-check early-check

ci: model-check function-check engine-assertions place check shift-hold-proof equiv early-check
	@echo "ci: model, function, engine assertion, flow, floorplan, shift hold, equivalence and early checks passed"

model-check:
	$(PYTHON) -m pytest -q model
	$(PYTHON) model/schedule_proof.py

# Lock, design rules, every bench run, coverage and mutants; SIGNOFF OPEN and PARTIAL exit 0
function-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-function

early-check: $(BUILD)/2_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(BUILD)/2_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci-early
