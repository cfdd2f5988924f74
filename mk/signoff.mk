# Whole sign-off from a clean build: the flow to GDS, the command, then the project's own checks

.PHONY: signoff signoff-clean

signoff-clean:
	rm -rf $(BUILD)

signoff: signoff-clean
	$(MAKE) flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) checks
