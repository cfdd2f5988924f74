# Release 2.1: spare cells added to release 2.0's routed database, nothing else changed

SPARE_DIR ?= build/spare
SPARE_REPORTS := $(SPARE_DIR)/reports
SPARE_LOGS := $(SPARE_DIR)/logs
SPARE_SIGNOFF_CONFIG := signoff/$(DESIGN)_spare.toml
SPARE_SETTINGS := flow/spare_settings.tcl
SPARE_LAYOUT_SCRIPTS := flow/settings.tcl flow/lowpower_settings.tcl $(SPARE_SETTINGS) $(wildcard $(PNR_HOOKS)/*.tcl)
SPARE_STAGE_ENV = RESULTS_DIR=$(SPARE_DIR) REPORTS_DIR=$(SPARE_REPORTS) LAYOUT_SETTINGS=$(SPARE_SETTINGS)
SPARE_PLAN_SCRIPTS := scripts/spare_plan.py scripts/clock_trace.py scripts/check_floorplan.py

# Tie nets stay within a group a few microns across, so M2 and M3 suffice, and M4 and above are not touched
SPARE_ROUTING_LAYERS := M2-M3

.PHONY: spare spare-layout spare-plan spare-handoff spare-abstract spare-picture spare-checks spare-equiv \
	spare-signoff

spare: lowpower
	$(MAKE) spare-layout

spare-layout: $(SPARE_REPORTS)/final_timing.rpt $(SPARE_DIR)/final.gds $(SPARE_DIR)/spare_map.csv \
	$(SPARE_DIR)/synth.v $(SPARE_DIR)/scan_chains.txt

# Plan: the routed layout's cells and M1, V1 and M2 shapes, the grid over its flops, and a site for every spare
$(SPARE_DIR)/plan.stamp: $(LOWPOWER_DIR)/final.odb $(LOWPOWER_DIR)/final.def flow/spare_shapes.tcl \
		$(SPARE_PLAN_SCRIPTS) $(SPARE_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(SPARE_DIR)/spares.txt: $(SPARE_DIR)/plan.stamp
	@mkdir -p $(SPARE_REPORTS) $(SPARE_LOGS)
	$(SPARE_STAGE_ENV) SPARE_START_ODB=$(LOWPOWER_DIR)/final.odb SPARE_SHAPES_FILE=$(SPARE_DIR)/shapes.txt \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(SPARE_LOGS)/0_shapes.log flow/spare_shapes.tcl > /dev/null
	$(PYTHON) scripts/spare_plan.py --def $(LOWPOWER_DIR)/final.def --dump $(SPARE_DIR)/shapes.txt \
		--lef-dir $(PLATFORM_DIR)/lef --liberty-dir $(PLATFORM_DIR)/lib/NLDM --placements $@.new \
		--summary $(SPARE_REPORTS)/spare_plan.json > $(SPARE_REPORTS)/spare_plan.txt \
		|| { cat $(SPARE_REPORTS)/spare_plan.txt; exit 1; }
	@cat $(SPARE_REPORTS)/spare_plan.txt
	@rm -f $(SPARE_DIR)/shapes.txt
	mv $@.new $@

spare-plan: $(SPARE_DIR)/spares.txt

# Placement: fill out under the spare sites, spares and ties in, fill back
$(SPARE_DIR)/place.stamp: $(SPARE_DIR)/spares.txt $(LOWPOWER_DIR)/final.odb flow/spare_place.tcl \
		$(SPARE_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(SPARE_DIR)/spare_1_place.odb: $(SPARE_DIR)/place.stamp
	$(SPARE_STAGE_ENV) SPARE_START_ODB=$(LOWPOWER_DIR)/final.odb SPARE_PLACEMENTS=$(SPARE_DIR)/spares.txt \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(SPARE_LOGS)/1_place.log flow/spare_place.tcl > /dev/null
	@grep "^Spare cells" $(SPARE_LOGS)/1_place.log

# Routing of the tie nets alone in a scratch copy, every other wire held, then spliced into the placed DEF
SPARE_HELD_ENV = $(SPARE_STAGE_ENV) HELD_ROUTE_NETS=$(SPARE_DIR)/spare_nets.txt \
	HELD_ROUTE_DEF=$(SPARE_DIR)/spare_2_route_scratch.def HELD_SPLICED_DEF=$(SPARE_DIR)/spare_3_spliced.def

$(SPARE_DIR)/route.stamp: $(SPARE_DIR)/spare_1_place.odb flow/held_route.tcl $(SPARE_LAYOUT_SCRIPTS) \
		tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR) $(SPARE_ROUTING_LAYERS))

$(SPARE_DIR)/spare_2_route_scratch.def: $(SPARE_DIR)/route.stamp
	$(SPARE_HELD_ENV) HELD_ROUTE_START=$(SPARE_DIR)/spare_1_place.odb HELD_ROUTE_LAYERS=$(SPARE_ROUTING_LAYERS) \
		$(PNR_RUN) $(PNR_LOG_OPTION) $(SPARE_LOGS)/2_route.log flow/held_route.tcl > /dev/null
	@grep "^Held routing" $(SPARE_LOGS)/2_route.log

$(SPARE_DIR)/spare_3_spliced.def: $(SPARE_DIR)/spare_2_route_scratch.def $(SPARE_DIR)/spare_1_place.odb \
		scripts/route_splice.py
	$(PYTHON) scripts/route_splice.py --scratch $(SPARE_DIR)/spare_2_route_scratch.def \
		--layout $(SPARE_DIR)/spare_1_place.def --nets $(SPARE_DIR)/spare_nets.txt --out $@

$(SPARE_DIR)/final.stamp: $(SPARE_DIR)/spare_3_spliced.def flow/held_final.tcl $(SPARE_LAYOUT_SCRIPTS) \
		tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(SPARE_DIR)/final.odb: $(SPARE_DIR)/final.stamp
	$(SPARE_HELD_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(SPARE_LOGS)/3_final.log flow/held_final.tcl > /dev/null
	@grep "^Held routing" $(SPARE_LOGS)/3_final.log
	@awk '/violation type/ { count++ } END { if (count) { print "spare: FAIL: " count " router markers"; exit 1 } }' \
		$(SPARE_REPORTS)/final_drc.rpt

$(SPARE_DIR)/final.def: $(SPARE_DIR)/final.odb

# Timing, GDS, spare map; the synthesis netlist and chain table are release 2.0's, since spares join neither
$(SPARE_DIR)/report.stamp: $(SPARE_DIR)/final.odb $(FUNC_SDC) flow/final_report.tcl flow/clock_latency.tcl \
		$(SPARE_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(SPARE_REPORTS)/final_timing.rpt: $(SPARE_DIR)/report.stamp
	$(SPARE_STAGE_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(SPARE_LOGS)/4_final_report.log flow/final_report.tcl > /dev/null

$(SPARE_DIR)/gds.stamp: $(SPARE_DIR)/final.odb scripts/stream_gds.py FORCE
	$(call content_stamp,$(PYTHON_EXE) $(PLATFORM_DIR))

$(SPARE_DIR)/final.gds: $(SPARE_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/stream_gds.py --def $(SPARE_DIR)/final.def --platform $(PLATFORM_DIR) \
		--macros $(MACRO_NAMES) --output $@ > $(SPARE_LOGS)/5_gds.log 2>&1 || { tail -20 $(SPARE_LOGS)/5_gds.log; exit 1; }

$(SPARE_DIR)/spare_map.csv: $(SPARE_DIR)/final.odb scripts/spare_map.py
	cd scripts && $(PYTHON) spare_map.py --def ../$(SPARE_DIR)/final.def --out ../$@

$(SPARE_DIR)/synth.v: $(LOWPOWER_DIR)/synth.v
	cp $< $@

$(SPARE_DIR)/scan_chains.txt: $(LOWPOWER_DIR)/scan_chains.txt
	cp $< $@

# Hand-off views, own checks and equivalence by release 1.0's rules on this build
SPARE_AS_BUILD = BUILD=$(SPARE_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) LAYOUT_SETTINGS=$(SPARE_SETTINGS) \
	-o $(SPARE_DIR)/final.odb -o $(SPARE_DIR)/final.def -o $(SPARE_DIR)/final.gds -o $(SPARE_DIR)/synth.v
SPARE_CHECKS := regional-gates clock-off-netlist reset-x-netlist scan-sim shift-hold-proof reset-release

# Pins and outline are release 1.0's, so the LEF must equal the committed one
spare-handoff: spare
	$(MAKE) handoff $(SPARE_AS_BUILD)
	cmp $(SPARE_DIR)/handoff/$(DESIGN).lef $(ABSTRACT_DIR)/$(DESIGN).lef
	cp $(SPARE_DIR)/spare_map.csv $(SPARE_DIR)/handoff/$(DESIGN)_spare_map.csv
	@echo "spare-handoff: the LEF equals release 1.0's"

SPARE_ABSTRACT_DIR = $(ABSTRACT_DIR)/release_2.1

spare-abstract: spare-handoff
	@mkdir -p $(SPARE_ABSTRACT_DIR)
	cp $(SPARE_DIR)/handoff/*.lib $(SPARE_DIR)/handoff/$(DESIGN)_spare_map.csv $(SPARE_ABSTRACT_DIR)/

spare-picture: spare
	$(MAKE) picture $(SPARE_AS_BUILD) LAYOUT_PICTURE=$(LAYOUT_PICTURE)

spare-checks: spare
	$(MAKE) $(SPARE_CHECKS) $(SPARE_AS_BUILD)
	$(MAKE) spare-own-checks THREADS=$(THREADS)
	$(MAKE) spare-checks-bad THREADS=$(THREADS)
	$(MAKE) leakage-report $(SPARE_AS_BUILD) LEAKAGE_MAX_MW=$(RELEASE_1_1_LEAKAGE_MW)

# The final netlist against the RTL through release 2.0's placed netlist, with its gate copies paired
spare-equiv: spare eco-synth
	$(MAKE) equiv-final $(SPARE_AS_BUILD) $(LOWPOWER_EQUIV_ENV) EQUIV_FINAL_ODB=$(SPARE_DIR)/final.odb \
		EQUIV_PLACED_ODB=$(LOWPOWER_DIR)/2_place.odb EQUIV_STAGES=$(LOWPOWER_DIR)/stages

# Whole sign-off of release 2.1 from a clean build, release 2.0's layout included
spare-signoff:
	rm -rf $(LOWPOWER_DIR) $(SPARE_DIR)
	$(MAKE) spare
	$(MAKE) spare-handoff
	$(SIGNOFF) run $(SPARE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
	$(MAKE) spare-checks
	$(MAKE) spare-equiv
