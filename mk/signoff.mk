# Whole sign-offs from an empty build folder: each layout to GDS and its hand-off views, the command, then the
# project's own checks and proofs. The views come ahead of the command, whose rebuilt check compares the committed
# abstract with them.

.PHONY: signoff signoff-clean base-signoff signoff-releases

signoff-clean:
	rm -rf $(BUILD)

# Release 1.0 alone: its flow, the command, its own checks, the final netlist's equivalence and the hold trace
base-signoff: signoff-clean
	$(MAKE) flow
	$(MAKE) handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) checks
	$(MAKE) equiv-final
	$(MAKE) hold-trace

# Every release, each by the same steps as its own target (base-signoff, eco-signoff, lowpower-signoff,
# r23-signoff, spare-signoff and metal-signoff), from an empty build folder. Releases 2.1 to 2.3 are judged under
# the release bars, as their release runs were.
#
# Two lines of work share the machine, so that no two jobs ever touch one release's folders at once:
# - the layouts and their views, one after another in the order below, and after the last of them the own checks
#   and proofs of each release whose sign-off run has ended;
# - the sign-off runs, one at a time in the same order, each as soon as its layout and views are there.
# A release whose build reads another's (1.1 reads 1.0's final database, 2.1 reads 2.0's and 2.2 reads 2.1's)
# comes after it, and the sources that several read are patched before either line starts.
SIGNOFF_RELEASES := 1.0 2.0 2.3 1.1 2.1 2.2
# Each step is a make of its own without parallel jobs, as in the release's own target
STEP_MAKE = $(MAKE) -j 1
SIGNOFF_FOLDERS = $(BUILD) $(ECO_DIR) $(LOWPOWER_DIR) $(SPARE_DIR) $(METAL_DIR) $(SPARE_MAP_DIR) $(SPARE_BAD_DIR) \
	$(R23_DIR)

signoff:
	rm -rf $(SIGNOFF_FOLDERS)
	$(MAKE) eco-source metal-source r23-source
	$(MAKE) -j 2 signoff-releases
	@echo "signoff: releases $(SIGNOFF_RELEASES) signed off, with their own checks and proofs"

.PHONY: $(foreach release,$(SIGNOFF_RELEASES),signoff-layout-$(release) signoff-run-$(release) \
	signoff-checks-$(release))

signoff-releases: $(foreach release,$(SIGNOFF_RELEASES),signoff-checks-$(release))

# The layouts, in order
signoff-layout-1.0:
	$(STEP_MAKE) flow
	$(STEP_MAKE) handoff

signoff-layout-2.0: signoff-layout-1.0
	$(STEP_MAKE) lowpower
	$(STEP_MAKE) lowpower-handoff

signoff-layout-2.3: signoff-layout-2.0
	$(STEP_MAKE) r23
	$(STEP_MAKE) r23-handoff

signoff-layout-1.1: signoff-layout-2.3
	$(STEP_MAKE) eco
	$(STEP_MAKE) eco-frozen-check
	$(STEP_MAKE) eco-handoff

signoff-layout-2.1: signoff-layout-1.1
	$(STEP_MAKE) spare
	$(STEP_MAKE) spare-handoff

signoff-layout-2.2: signoff-layout-2.1
	$(STEP_MAKE) metal
	$(STEP_MAKE) metal-handoff

# The sign-off runs, in the same order
signoff-run-1.0: signoff-layout-1.0
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

signoff-run-2.0: signoff-layout-2.0 signoff-run-1.0
	$(SIGNOFF) run $(LOWPOWER_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

signoff-run-2.3: signoff-layout-2.3 signoff-run-2.0
	$(SIGNOFF) run $(R23_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-run-1.1: signoff-layout-1.1 signoff-run-2.3
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)

signoff-run-2.1: signoff-layout-2.1 signoff-run-1.1
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

signoff-run-2.2: signoff-layout-2.2 signoff-run-2.1
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release

# The own checks and proofs, after the last layout, each after its release's sign-off run
signoff-checks-1.0: signoff-layout-2.2 signoff-run-1.0
	$(STEP_MAKE) checks
	$(STEP_MAKE) equiv-final
	$(STEP_MAKE) hold-trace

signoff-checks-2.0: signoff-checks-1.0 signoff-run-2.0
	$(STEP_MAKE) lowpower-checks
	$(STEP_MAKE) lowpower-equiv

signoff-checks-2.3: signoff-checks-2.0 signoff-run-2.3
	$(STEP_MAKE) r23-checks
	$(STEP_MAKE) r23-equiv

signoff-checks-1.1: signoff-checks-2.3 signoff-run-1.1
	$(STEP_MAKE) eco-checks
	$(STEP_MAKE) eco-equiv

signoff-checks-2.1: signoff-checks-1.1 signoff-run-2.1
	$(STEP_MAKE) spare-checks
	$(STEP_MAKE) spare-equiv

signoff-checks-2.2: signoff-checks-2.1 signoff-run-2.2
	$(STEP_MAKE) metal-checks
	$(STEP_MAKE) metal-equiv
