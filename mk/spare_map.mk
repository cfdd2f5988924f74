# Spare cells and changes: synthesis onto the spare kinds, release 1.1's cones by kind, and release 2.2's edit list
# and its assignment to spares

include tools/spare.mk

SPARE_MAP_DIR ?= build/spare_map
METAL_DIR ?= build/metal

# One spare group, flop first, all RVT, as scripts/spare_plan.py places it. Each group also holds a TIELO and a
# TIEHI. Against the starting mix of the plan, a group holds one more inverter, NAND3 and OAI21, which release
# 1.1's cones mapped to these kinds ask for.
SPARE_MIX := SDFHx1_ASAP7_75t_R=1 INVx1_ASAP7_75t_R=3 NAND2xp5_ASAP7_75t_R=2 NOR2xp33_ASAP7_75t_R=2 \
	NAND3xp33_ASAP7_75t_R=2 AOI21xp5_ASAP7_75t_R=1 OAI21xp5_ASAP7_75t_R=2 AOI22xp5_ASAP7_75t_R=1 \
	XOR2xp5_ASAP7_75t_R=1 BUFx2_ASAP7_75t_R=1
SPARE_MIX_START := SDFHx1_ASAP7_75t_R=1 INVx1_ASAP7_75t_R=2 NAND2xp5_ASAP7_75t_R=2 NOR2xp33_ASAP7_75t_R=2 \
	NAND3xp33_ASAP7_75t_R=1 AOI21xp5_ASAP7_75t_R=1 OAI21xp5_ASAP7_75t_R=1 AOI22xp5_ASAP7_75t_R=1 \
	XOR2xp5_ASAP7_75t_R=1 BUFx2_ASAP7_75t_R=1
SPARE_KINDS := $(foreach entry,$(SPARE_MIX),$(firstword $(subst =, ,$(entry))))
SPARE_SYNTH_ENV = SPARE_LOGIC_KINDS="$(filter-out SDF%,$(SPARE_KINDS))"

.PHONY: spare-cones metal-edits metal-assign spare-mock spare-assign-mock spare-assign-bad

# Release 1.1's patched source, netlist and changed points are records of a finished release and are taken as
# they stand. Only a missing one is made by its rule, because that rule would first synthesize release 1.0 again
# in its own build.
spare_missing = $(filter-out $(wildcard $(1)),$(1))

# Synthesis onto the spare kinds, or with release 1.0's script: $(1) folder, $(2) RTL files, $(3) command
define spare_synthesis
	@mkdir -p $(1)/reports $(1)/logs
	RESULTS_DIR=$(1) SYNTH_REPORT_DIR=$(1)/reports SYNTH_NETLIST=$(1)/synth.v RTL_FILES="$(2)" $(SPARE_SYNTH_ENV) \
		$(3) > $(1)/logs/synth.log 2>&1 || { tail -20 $(1)/logs/synth.log; exit 1; }
endef

# Release 1.1 on the spare kinds, and its cones by kind
SPARE_MAP_ECO_DIR := $(SPARE_MAP_DIR)/release_1.1

$(SPARE_MAP_ECO_DIR)/synth.stamp: $(call spare_missing,$(ECO_SOURCE)/patched.stamp) $(ECO_DESIGN_JSON) \
		$(SPARE_SYNTH_SCRIPT) tools/spare.mk $(FUNC_SDC) FORCE
	$(call content_stamp,$(SPARE_SYNTH_RUN) $(SPARE_SYNTH_ENV) $(MACRO_NAMES) $(PLATFORM_DIR) $(ECO_RTL_FILES) \
		$(shell cat $(ECO_RTL_FILES) 2>/dev/null | sha256sum))

$(SPARE_MAP_ECO_DIR)/synth.v: $(SPARE_MAP_ECO_DIR)/synth.stamp
	$(call spare_synthesis,$(SPARE_MAP_ECO_DIR),$(ECO_RTL_FILES),$(SPARE_SYNTH_RUN))

spare-cones: $(SPARE_MAP_DIR)/cones_1_1.rst

$(SPARE_MAP_DIR)/cones_1_1.rst: $(SPARE_MAP_ECO_DIR)/synth.v \
		$(call spare_missing,$(ECO_DIR)/changed.json $(ECO_DIR)/synth.v) scripts/spare_cones.py scripts/eco_cones.py
	$(PYTHON) scripts/spare_cones.py --netlist $(SPARE_MAP_ECO_DIR)/synth.v --reference $(ECO_DIR)/synth.v \
		--changed $(ECO_DIR)/changed.json --lef $(ECO_LEF_FILES) --mix $(SPARE_MIX_START) \
		--proposed $(SPARE_MIX) --title "Release 1.1's cones on the spare kinds" --out $@

# Release 2.2 from the patched copy that make metal-source writes. METAL_SOURCE_TARGET= with another
# METAL_SOURCE takes a copy made by hand.
METAL_SOURCE ?= $(METAL_DIR)/src
METAL_SOURCE_TARGET ?= $(if $(wildcard mk/metal_source.mk),metal-source)
METAL_RTL_FILES = $(patsubst $(ECO_SOURCE)/%,$(METAL_SOURCE)/%,$(ECO_RTL_FILES))
SPARE_MAP_METAL_DIR := $(SPARE_MAP_DIR)/release_2.2

# The change must reach these registers and no other
METAL_CHANGED_REGISTERS := u_scheduler/status_sync_error

$(SPARE_MAP_METAL_DIR)/source.stamp: $(ECO_DESIGN_JSON) FORCE | $(METAL_SOURCE_TARGET)
	@for file in $(METAL_RTL_FILES); do \
		test -s $$file || { echo "no $$file: release 2.2's source comes from make metal-source"; exit 1; }; \
	done
	$(call content_stamp,$(METAL_RTL_FILES) $(shell cat $(METAL_RTL_FILES) 2>/dev/null | sha256sum))

# The changed points come from release 1.0's script, as release 1.1 found them, and the cones from the spare kinds
$(SPARE_MAP_METAL_DIR)/full/synth.stamp: $(SPARE_MAP_METAL_DIR)/source.stamp $(SYNTH_SCRIPT) tools/tools.mk \
		tools/spare.mk $(FUNC_SDC) FORCE
	$(call content_stamp,$(SPARE_RELEASE_SYNTH_RUN) $(MACRO_NAMES) $(PLATFORM_DIR))

$(SPARE_MAP_METAL_DIR)/full/synth.v: $(SPARE_MAP_METAL_DIR)/full/synth.stamp
	$(call spare_synthesis,$(SPARE_MAP_METAL_DIR)/full,$(METAL_RTL_FILES),$(SPARE_RELEASE_SYNTH_RUN))

$(SPARE_MAP_METAL_DIR)/spare/synth.stamp: $(SPARE_MAP_METAL_DIR)/source.stamp $(SPARE_SYNTH_SCRIPT) tools/spare.mk \
		$(FUNC_SDC) FORCE
	$(call content_stamp,$(SPARE_SYNTH_RUN) $(SPARE_SYNTH_ENV) $(MACRO_NAMES) $(PLATFORM_DIR))

$(SPARE_MAP_METAL_DIR)/spare/synth.v: $(SPARE_MAP_METAL_DIR)/spare/synth.stamp
	$(call spare_synthesis,$(SPARE_MAP_METAL_DIR)/spare,$(METAL_RTL_FILES),$(SPARE_SYNTH_RUN))

$(SPARE_MAP_METAL_DIR)/changed.json: $(SPARE_MAP_METAL_DIR)/full/synth.v $(call spare_missing,$(ECO_DIR)/synth.v) \
		scripts/eco_cones.py tools/eco_changed.sh tools/eco.mk
	$(ECO_CHANGED_RUN) $(ECO_DIR)/synth.v $(SPARE_MAP_METAL_DIR)/full/synth.v $@ $(SPARE_MAP_METAL_DIR)/changed \
		$(ECO_CHANGED_THREADS) $(ECO_CHANGED_WALL_S) > $(SPARE_MAP_METAL_DIR)/changed.log 2>&1 \
		|| { tail -20 $(SPARE_MAP_METAL_DIR)/changed.log; rm -f $@; exit 1; }
	@grep -v "^ " $(SPARE_MAP_METAL_DIR)/changed.log | tail -2

# The edit list lands once it holds spare kinds alone and reaches the expected registers, and once release 1.1's
# netlist with the edits is proved equal to release 2.2's netlist at every point, and that netlist to its RTL
metal-edits: $(METAL_DIR)/edits.txt

$(METAL_DIR)/edits.txt: $(SPARE_MAP_METAL_DIR)/changed.json $(SPARE_MAP_METAL_DIR)/spare/synth.v \
		$(SPARE_MAP_METAL_DIR)/full/synth.v scripts/eco_patch_list.py scripts/spare_edits.py tools/synth_equiv.sh
	$(PYTHON) scripts/eco_patch_list.py --new $(SPARE_MAP_METAL_DIR)/spare/synth.v \
		--changed $(SPARE_MAP_METAL_DIR)/changed.json --lef $(ECO_LEF_FILES) --out $(SPARE_MAP_METAL_DIR)/edits.txt
	$(PYTHON) scripts/spare_edits.py check --edits $(SPARE_MAP_METAL_DIR)/edits.txt --kinds $(SPARE_KINDS) \
		--expect $(METAL_CHANGED_REGISTERS)
	$(PYTHON) scripts/spare_edits.py apply --edits $(SPARE_MAP_METAL_DIR)/edits.txt --netlist $(ECO_DIR)/synth.v \
		--out $(SPARE_MAP_METAL_DIR)/edited.v
	$(ECO_CHANGED_RUN) $(SPARE_MAP_METAL_DIR)/edited.v $(SPARE_MAP_METAL_DIR)/full/synth.v \
		$(SPARE_MAP_METAL_DIR)/proof.json $(SPARE_MAP_METAL_DIR)/proof $(ECO_CHANGED_THREADS) $(ECO_CHANGED_WALL_S) \
		> $(SPARE_MAP_METAL_DIR)/proof.log 2>&1 || { tail -20 $(SPARE_MAP_METAL_DIR)/proof.log; exit 1; }
	$(PYTHON) scripts/spare_edits.py proved --changed $(SPARE_MAP_METAL_DIR)/proof.json
	RTL_FILES="$(METAL_RTL_FILES)" $(SYNTH_EQUIV_RUN) $(SPARE_MAP_METAL_DIR)/full $(SYNTH_EQUIV_THREADS) \
		$(SYNTH_EQUIV_WALL_S)
	@mkdir -p $(METAL_DIR)
	cp $(SPARE_MAP_METAL_DIR)/edits.txt $@

# Assignment to the free spares of release 2.1's layout, with the map that its flow writes. The base is the
# database as taped out, so a missing one stops the step rather than being laid out again here.
METAL_SPARE_MAP ?= $(or $(SPARE_DIR),build/spare)/spare_map.csv
METAL_SPARE_DEF ?= $(or $(SPARE_DIR),build/spare)/final.def

metal-assign: $(METAL_DIR)/assignment.txt

$(METAL_DIR)/assignment.txt: $(METAL_DIR)/edits.txt scripts/spare_assign.py FORCE
	@for file in $(METAL_SPARE_MAP) $(METAL_SPARE_DEF); do \
		test -s $$file || { echo "no $$file: release 2.1's layout comes from make spare"; exit 1; }; \
	done
	$(PYTHON) scripts/spare_assign.py --edits $(METAL_DIR)/edits.txt --map $(METAL_SPARE_MAP) --def $(METAL_SPARE_DEF) \
		--lef $(ECO_LEF_FILES) --out $@

# Stand-in groups on release 2.0's layout, to try the assignment without release 2.1. The bad case takes the kind
# of the edit list's first cell out of the map, and the assignment must refuse it.
SPARE_MOCK_DIR := $(SPARE_MAP_DIR)/mock

spare-mock: $(SPARE_MOCK_DIR)/spare_map.csv

$(SPARE_MOCK_DIR)/spare_map.csv: $(call spare_missing,$(LOWPOWER_DIR)/final.def) scripts/spare_mock.py FORCE
	$(PYTHON) scripts/spare_mock.py --def $(LOWPOWER_DIR)/final.def --lef $(ECO_LEF_FILES) --mix $(SPARE_MIX) \
		--out-def $(SPARE_MOCK_DIR)/final.def --out-map $@

spare-assign-mock: $(METAL_DIR)/edits.txt $(SPARE_MOCK_DIR)/spare_map.csv
	$(PYTHON) scripts/spare_assign.py --edits $(METAL_DIR)/edits.txt --map $(SPARE_MOCK_DIR)/spare_map.csv \
		--def $(SPARE_MOCK_DIR)/final.def --lef $(ECO_LEF_FILES) --out $(SPARE_MOCK_DIR)/assignment.txt

spare-assign-bad: $(METAL_DIR)/edits.txt $(SPARE_MOCK_DIR)/spare_map.csv
	@kind=$$(awk '$$1 == "cell" { print $$3; exit }' $(METAL_DIR)/edits.txt); \
	test -n "$$kind" || { echo "spare-assign-bad: FAIL: no cell in the edit list"; exit 1; }; \
	grep -v ",$$kind," $(SPARE_MOCK_DIR)/spare_map.csv > $(SPARE_MOCK_DIR)/spare_map_bad.csv; \
	if $(PYTHON) scripts/spare_assign.py --edits $(METAL_DIR)/edits.txt --map $(SPARE_MOCK_DIR)/spare_map_bad.csv \
		--def $(SPARE_MOCK_DIR)/final.def --lef $(ECO_LEF_FILES) --out $(SPARE_MOCK_DIR)/assignment_bad.txt; then \
		echo "spare-assign-bad: FAIL: a map without $$kind was taken"; exit 1; \
	else echo "spare-assign-bad: the assignment refused a map without $$kind, as it must"; fi
