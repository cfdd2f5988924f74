# Release 2.2: STATUS.sync_error cleared when the stream restarts, made in metal alone on release 2.1's database

METAL_DIR ?= build/metal
SPARE_DIR ?= build/spare
METAL_REPORTS := $(METAL_DIR)/reports
METAL_LOGS := $(METAL_DIR)/logs
METAL_SIGNOFF_CONFIG := signoff/$(DESIGN)_metal.toml
METAL_LAYOUT_SCRIPTS := flow/settings.tcl flow/lowpower_settings.tcl flow/spare_settings.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
METAL_STAGE_ENV = RESULTS_DIR=$(METAL_DIR) REPORTS_DIR=$(METAL_REPORTS) LAYOUT_SETTINGS=flow/spare_settings.tcl

# Layers of the change, chosen from the mapping before the first route. The new nets and the tie nets need M2
# and M3 alone, but the router routes a net anew once its pins change, and four of the six register outputs
# that the change taps run up to M7. So the changed nets may use M2 to M7, with V1 and M1's via pads for the
# pins, and only M8, M9, V7 and V8 are held unchanged.
METAL_ROUTING_LAYERS := M2-M7

.PHONY: metal metal-layout metal-handoff metal-abstract metal-picture metal-checks metal-equiv metal-signoff

metal: spare metal-source
	$(MAKE) metal-layout

metal-layout: $(METAL_REPORTS)/final_timing.rpt $(METAL_REPORTS)/changed_paths.rpt $(METAL_DIR)/final.gds \
	$(METAL_DIR)/spare_map.csv $(METAL_DIR)/synth.v $(METAL_DIR)/scan_chains.txt $(METAL_DIR)/change.txt

# Connections: the assignment's pins move from the tie nets onto the change's nets
$(METAL_DIR)/patch.stamp: $(METAL_DIR)/assignment.txt $(SPARE_DIR)/final.odb flow/metal_patch.tcl \
		$(METAL_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(METAL_DIR)/metal_1_patch.odb: $(METAL_DIR)/patch.stamp
	@mkdir -p $(METAL_REPORTS) $(METAL_LOGS)
	$(METAL_STAGE_ENV) METAL_START_ODB=$(SPARE_DIR)/final.odb METAL_EDITS=$(METAL_DIR)/assignment.txt \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(METAL_LOGS)/1_patch.log flow/metal_patch.tcl > /dev/null
	@grep "^Metal change" $(METAL_LOGS)/1_patch.log

# The changed nets routed with every other net held, then spliced into the patched DEF
METAL_HELD_ENV = $(METAL_STAGE_ENV) HELD_ROUTE_NETS=$(METAL_DIR)/metal_nets.txt HELD_ROUTE_KEEP_WIRES=1 \
	HELD_ROUTE_DEF=$(METAL_DIR)/metal_2_route_scratch.def HELD_SPLICED_DEF=$(METAL_DIR)/metal_3_spliced.def

$(METAL_DIR)/route.stamp: $(METAL_DIR)/metal_1_patch.odb flow/held_route.tcl $(METAL_LAYOUT_SCRIPTS) \
		tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR) $(METAL_ROUTING_LAYERS))

$(METAL_DIR)/metal_2_route_scratch.def: $(METAL_DIR)/route.stamp
	$(METAL_HELD_ENV) HELD_ROUTE_START=$(METAL_DIR)/metal_1_patch.odb HELD_ROUTE_LAYERS=$(METAL_ROUTING_LAYERS) \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(METAL_LOGS)/2_route.log flow/held_route.tcl > /dev/null
	@grep "^Held routing" $(METAL_LOGS)/2_route.log

$(METAL_DIR)/metal_3_spliced.def: $(METAL_DIR)/metal_2_route_scratch.def $(METAL_DIR)/metal_1_patch.odb \
		scripts/route_splice.py
	$(PYTHON) scripts/route_splice.py --scratch $(METAL_DIR)/metal_2_route_scratch.def \
		--layout $(METAL_DIR)/metal_1_patch.def --nets $(METAL_DIR)/metal_nets.txt --out $@

$(METAL_DIR)/final.stamp: $(METAL_DIR)/metal_3_spliced.def flow/held_final.tcl $(METAL_LAYOUT_SCRIPTS) \
		tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(METAL_DIR)/final.odb: $(METAL_DIR)/final.stamp
	$(METAL_HELD_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(METAL_LOGS)/3_final.log flow/held_final.tcl > /dev/null
	@grep "^Held routing" $(METAL_LOGS)/3_final.log
	@awk '/violation type/ { count++ } END { if (count) { print "metal: FAIL: " count " router markers"; exit 1 } }' \
		$(METAL_REPORTS)/final_drc.rpt

$(METAL_DIR)/final.def: $(METAL_DIR)/final.odb

# Timing, GDS, spare map and the list of what changed
$(METAL_DIR)/report.stamp: $(METAL_DIR)/final.odb $(FUNC_SDC) flow/final_report.tcl flow/clock_latency.tcl \
		$(METAL_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(METAL_REPORTS)/final_timing.rpt: $(METAL_DIR)/report.stamp
	$(METAL_STAGE_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(METAL_LOGS)/4_final_report.log flow/final_report.tcl > /dev/null

# Setup at SS and hold at FF into the changed register and through the spares that the change takes
$(METAL_REPORTS)/changed_paths.rpt: $(METAL_DIR)/final.odb $(METAL_DIR)/assignment.txt flow/changed_paths.tcl
	$(METAL_STAGE_ENV) CHANGED_PATHS_REPORT=$@ CHANGED_REGISTERS="$(METAL_CHANGED_REGISTERS)" \
		CHANGED_SPARES="$$(awk '$$1 == "spare" { print $$4 }' $(METAL_DIR)/assignment.txt)" \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(METAL_LOGS)/4_changed_paths.log flow/changed_paths.tcl > /dev/null \
		|| { rm -f $@; tail -5 $(METAL_LOGS)/4_changed_paths.log; exit 1; }
	@grep "^Changed path" $(METAL_LOGS)/4_changed_paths.log

$(METAL_DIR)/gds.stamp: $(METAL_DIR)/final.odb scripts/stream_gds.py FORCE
	$(call content_stamp,$(PYTHON_EXE) $(PLATFORM_DIR))

$(METAL_DIR)/final.gds: $(METAL_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/stream_gds.py --def $(METAL_DIR)/final.def --platform $(PLATFORM_DIR) \
		--macros $(MACRO_NAMES) --output $@ > $(METAL_LOGS)/5_gds.log 2>&1 || { tail -20 $(METAL_LOGS)/5_gds.log; exit 1; }

$(METAL_DIR)/spare_map.csv: $(METAL_DIR)/final.odb scripts/spare_map.py
	cd scripts && $(PYTHON) spare_map.py --def ../$(METAL_DIR)/final.def --out ../$@

$(METAL_DIR)/change.txt: $(METAL_DIR)/final.odb scripts/metal_change.py
	$(PYTHON) scripts/metal_change.py --start $(SPARE_DIR)/final.def --final $(METAL_DIR)/final.def \
		--assignment $(METAL_DIR)/assignment.txt --out $@

$(METAL_DIR)/scan_chains.txt: $(SPARE_DIR)/scan_chains.txt
	cp $< $@

# The gated synthesis netlist of release 2.2: release 2.0's, with the change's cells as the edit list gives them.
# A changed register takes the name that release 2.2's own synthesis gives it (status_sync_error lost its enable),
# so that the proofs that pair registers by name find it.
$(METAL_DIR)/synth.v: $(METAL_DIR)/edits.txt $(LOWPOWER_DIR)/synth.v scripts/spare_edits.py scripts/register_names.py
	$(PYTHON) scripts/spare_edits.py apply --edits $(METAL_DIR)/edits.txt --netlist $(LOWPOWER_DIR)/synth.v \
		--out $@.edited
	$(PYTHON) scripts/register_names.py --netlist $@.edited --names-from $(SPARE_MAP_METAL_DIR)/full/synth.v \
		--registers $(METAL_CHANGED_REGISTERS) --out $@
	@rm -f $@.edited

# The reference for the proofs: release 2.0's placed netlist with the change's cells added, as release 1.1's ECO
# adds cells, so that the final netlist is compared with a placed netlist of release 2.2
$(METAL_DIR)/reference/eco_1_patch.odb: $(METAL_DIR)/edits.txt $(LOWPOWER_DIR)/2_place.odb flow/eco_patch.tcl
	@mkdir -p $(METAL_DIR)/reference/logs
	RESULTS_DIR=$(METAL_DIR)/reference REPORTS_DIR=$(METAL_DIR)/reference ECO_START_ODB=$(LOWPOWER_DIR)/2_place.odb \
		ECO_START_CHAINS=$(LOWPOWER_DIR)/scan_chains.txt ECO_EDITS=$(METAL_DIR)/edits.txt \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(METAL_DIR)/reference/logs/1_patch.log flow/eco_patch.tcl > /dev/null

# Hand-off views, own checks and equivalence by release 1.0's rules on this build
METAL_AS_BUILD = BUILD=$(METAL_DIR) DESIGN_JSON=$(METAL_DESIGN_JSON) LAYOUT_SETTINGS=$(SPARE_SETTINGS) \
	-o $(METAL_DIR)/final.odb -o $(METAL_DIR)/final.def -o $(METAL_DIR)/final.gds -o $(METAL_DIR)/synth.v

metal-handoff: metal
	$(MAKE) handoff $(METAL_AS_BUILD)
	cmp $(METAL_DIR)/handoff/$(DESIGN).lef $(ABSTRACT_DIR)/$(DESIGN).lef
	cp $(METAL_DIR)/spare_map.csv $(METAL_DIR)/handoff/$(DESIGN)_spare_map.csv
	cp $(METAL_DIR)/change.txt $(METAL_DIR)/handoff/$(DESIGN)_metal_change.txt
	@echo "metal-handoff: the LEF equals release 1.0's"

METAL_ABSTRACT_DIR = $(ABSTRACT_DIR)/release_2.2

metal-abstract: metal-handoff
	@mkdir -p $(METAL_ABSTRACT_DIR)
	cp $(METAL_DIR)/handoff/*.lib $(METAL_DIR)/handoff/$(DESIGN)_spare_map.csv \
		$(METAL_DIR)/handoff/$(DESIGN)_metal_change.txt $(METAL_ABSTRACT_DIR)/

metal-picture: metal
	$(MAKE) picture $(METAL_AS_BUILD) LAYOUT_PICTURE=$(LAYOUT_PICTURE)

metal-checks: metal
	$(MAKE) $(SPARE_CHECKS) $(METAL_AS_BUILD)
	$(MAKE) spare-own-checks THREADS=$(THREADS) SPARE_CHECK_DEF=$(METAL_DIR)/final.def \
		SPARE_CHECK_ODB=$(METAL_DIR)/final.odb SPARE_CHECK_CHAINS=$(METAL_DIR)/scan_chains.txt \
		SPARE_CHECK_DIR=$(METAL_DIR)/checks/own
	$(MAKE) leakage-report $(METAL_AS_BUILD) LEAKAGE_MAX_MW=$(RELEASE_1_1_LEAKAGE_MW)

# The final netlist against release 2.2's RTL, through its synthesis without gates, the gated netlist with the
# change and the reference placed netlist, and against that reference in shift
metal-equiv: metal $(METAL_DIR)/reference/eco_1_patch.odb
	$(MAKE) equiv-final $(METAL_AS_BUILD) EQUIV_GATE_COPIES=1 EQUIV_UNGATED_DIR=$(SPARE_MAP_METAL_DIR)/full \
		EQUIV_FINAL_ODB=$(METAL_DIR)/final.odb EQUIV_PLACED_ODB=$(METAL_DIR)/reference/eco_1_patch.odb \
		EQUIV_STAGES=$(SPARE_MAP_METAL_DIR)/full/stages

# Whole sign-off of release 2.2 from a clean build, releases 2.0 and 2.1 included
metal-signoff:
	rm -rf $(LOWPOWER_DIR) $(SPARE_DIR) $(METAL_DIR)
	$(MAKE) metal
	$(MAKE) metal-handoff
	$(SIGNOFF) run $(METAL_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
	$(MAKE) metal-checks
	$(MAKE) metal-equiv
