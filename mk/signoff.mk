# Whole sign-off from a clean build: the flow to GDS and the hand-off views, the command, then the project's own
# checks, the final netlist's equivalence and the hold trace. The views come ahead of the command, whose rebuilt
# check compares the committed abstract with them.

.PHONY: signoff signoff-clean

signoff-clean:
	rm -rf $(BUILD)

signoff: signoff-clean
	$(MAKE) flow
	$(MAKE) handoff
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) checks
	$(MAKE) equiv-final
	$(MAKE) hold-trace
