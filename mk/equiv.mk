# Placed netlist against the RTL

.PHONY: equiv equiv-final equiv-gated
equiv:
	$(EQUIV_RUN)

# Final netlist against the RTL and the placed netlist, then its chains against the stitching table
EQUIV_FINAL_ODB ?= $(BUILD)/final.odb

equiv-final:
	EQUIV_FINAL_ODB=$(EQUIV_FINAL_ODB) $(EQUIV_FINAL_RUN)
	$(PYTHON) scripts/scan_order.py --netlist $(EQUIV_FINAL_SCAN_NETLIST) --chains $(BUILD)/scan_chains.txt \
		--def $(BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef

# Placed netlist of a layout with inferred clock gates against the RTL (EQUIV_UNGATED_DIR: the synthesis of the
# same sources without them)
equiv-gated:
	$(EQUIV_GATED_RUN)
