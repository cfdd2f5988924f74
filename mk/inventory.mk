# Instances of the final layout by class

ROUTED_DEF ?= $(BUILD)/4_route.def

.PHONY: instance-classes
instance-classes: $(BUILD)/final.def $(ROUTED_DEF)
	$(PYTHON) scripts/instance_classes.py --def $(BUILD)/final.def --routed-def $(ROUTED_DEF) \
		--lef-dir $(PLATFORM_DIR)/lef
