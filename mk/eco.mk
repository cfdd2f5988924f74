# Release 1.1: the output mask as an ECO on release 1.0's routed database

include tools/eco.mk

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN_JSON := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_REPORTS := $(ECO_DIR)/reports
ECO_LOGS := $(ECO_DIR)/logs
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	$(ECO_DESIGN_JSON))
ECO_LEF_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_mask.toml
ECO_LAYOUT_SCRIPTS := flow/settings.tcl flow/eco_settings.tcl $(wildcard $(PNR_HOOKS)/*.tcl)
ECO_STAGE_ENV = RESULTS_DIR=$(ECO_DIR) REPORTS_DIR=$(ECO_REPORTS)

.PHONY: eco-source eco-synth eco eco-final eco-gds eco-handoff eco-abstract eco-frozen eco-frozen-check eco-picture eco-checks \
	eco-equiv eco-signoff

# Release 1.0's RTL and bench, copied and patched; the committed rtl/ and tb/ stay as they are
eco-source: $(ECO_SOURCE)/patched.stamp

$(ECO_SOURCE)/patched.stamp: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO_PATCHES)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	for patch_file in $(ECO_PATCHES); do \
		if [ -s $$patch_file ]; then patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $$patch_file || exit 1; fi; \
	done
	touch $@

# Synthesis of the patched RTL with release 1.0's script and settings
eco-synth: $(ECO_DIR)/synth.v

$(ECO_DIR)/synth.stamp: $(ECO_SOURCE)/patched.stamp $(ECO_DESIGN_JSON) $(SYNTH_SCRIPT) tools/tools.mk $(FUNC_SDC) FORCE
	$(call content_stamp,$(SYNTH_RUN) $(THREADS) $(MACRO_NAMES) $(PLATFORM_DIR) $(ECO_RTL_FILES) \
		$(shell cat $(ECO_RTL_FILES) 2>/dev/null | sha256sum))

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	RESULTS_DIR=$(ECO_DIR) SYNTH_REPORT_DIR=$(ECO_REPORTS) SYNTH_NETLIST=$@ RTL_FILES="$(ECO_RTL_FILES)" \
		$(SYNTH_RUN) > $(ECO_LOGS)/synth.log 2>&1 || { tail -20 $(ECO_LOGS)/synth.log; exit 1; }

# Registers whose next state changed, proved against release 1.0's netlist, and the edit list of their cones
$(ECO_DIR)/changed.json: $(ECO_DIR)/synth.v $(BUILD)/synth.v scripts/eco_cones.py tools/eco_changed.sh \
		tools/eco.mk
	$(ECO_CHANGED_RUN) $(BUILD)/synth.v $(ECO_DIR)/synth.v $@ $(ECO_DIR)/changed $(ECO_CHANGED_THREADS) \
		$(ECO_CHANGED_WALL_S) > $(ECO_LOGS)/changed.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/changed.log; rm -f $@; exit 1; }
	@grep -v "^ " $(ECO_LOGS)/changed.log | tail -2

$(ECO_DIR)/edits.txt: $(ECO_DIR)/changed.json $(ECO_DIR)/synth.v scripts/eco_patch_list.py
	$(PYTHON) scripts/eco_patch_list.py --new $(ECO_DIR)/synth.v --changed $(ECO_DIR)/changed.json \
		--lef $(ECO_LEF_FILES) --out $@

# Layout stages on release 1.0's final database, each saving its own
$(ECO_DIR)/patch.stamp: $(ECO_DIR)/edits.txt $(BUILD)/final.odb $(BUILD)/scan_chains.txt flow/eco_patch.tcl \
		$(ECO_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(ECO_DIR)/eco_1_patch.odb: $(ECO_DIR)/patch.stamp
	$(ECO_STAGE_ENV) ECO_START_ODB=$(BUILD)/final.odb ECO_START_CHAINS=$(BUILD)/scan_chains.txt \
		ECO_EDITS=$(ECO_DIR)/edits.txt $(PNR_RUN) $(PNR_LOG_OPTION) $(ECO_LOGS)/1_patch.log flow/eco_patch.tcl
	@grep "^ECO" $(ECO_LOGS)/1_patch.log | grep -v "^ECO: u_" || true

$(ECO_DIR)/place.stamp: $(ECO_DIR)/eco_1_patch.odb flow/eco_place.tcl $(ECO_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(ECO_DIR)/eco_2_place.odb: $(ECO_DIR)/place.stamp
	$(ECO_STAGE_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(ECO_LOGS)/2_place.log flow/eco_place.tcl
	@grep "^ECO" $(ECO_LOGS)/2_place.log

$(ECO_DIR)/route.stamp: $(ECO_DIR)/eco_2_place.odb $(FUNC_SDC) flow/eco_route.tcl flow/clock_latency.tcl \
		$(ECO_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(ECO_DIR)/final.odb: $(ECO_DIR)/route.stamp
	$(ECO_STAGE_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(ECO_LOGS)/3_route.log flow/eco_route.tcl
	@grep "^ECO\|^After" $(ECO_LOGS)/3_route.log

$(ECO_DIR)/final.stamp: $(ECO_DIR)/final.odb $(FUNC_SDC) flow/final_report.tcl flow/clock_latency.tcl \
		$(ECO_LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(ECO_REPORTS)/final_timing.rpt: $(ECO_DIR)/final.stamp
	$(ECO_STAGE_ENV) $(PNR_RUN) $(PNR_LOG_OPTION) $(ECO_LOGS)/4_final_report.log flow/final_report.tcl

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb scripts/stream_gds.py FORCE
	$(call content_stamp,$(PYTHON_EXE) $(PLATFORM_DIR))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	$(PYTHON_EXE) scripts/stream_gds.py --def $(ECO_DIR)/final.def --platform $(PLATFORM_DIR) \
		--macros $(MACRO_NAMES) --output $@ > $(ECO_LOGS)/5_gds.log 2>&1 || { tail -20 $(ECO_LOGS)/5_gds.log; exit 1; }

eco-final: $(ECO_REPORTS)/final_timing.rpt
eco-gds: $(ECO_DIR)/final.gds
eco: eco-final eco-gds

# Hand-off views, own checks and equivalence of the ECO layout, by the release's rules with the ECO's build.
# The ECO's databases are made here, so the sub-make must not remake them by the release's rules.
ECO_AS_BUILD = BUILD=$(ECO_DIR) DESIGN_JSON=$(ECO_DESIGN_JSON) -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.def \
	-o $(ECO_DIR)/final.gds -o $(ECO_DIR)/synth.v
ECO_CHECKS := clock-report gated-share slvt-share clock-off clock-off-netlist reset-x reset-x-netlist scan-sim \
	shift-hold-proof reset-release

# Pins and outline are frozen, so the LEF must equal release 1.0's committed one
eco-handoff: eco
	$(MAKE) handoff $(ECO_AS_BUILD)
	cmp $(ECO_DIR)/handoff/$(DESIGN).lef $(ABSTRACT_DIR)/$(DESIGN).lef
	@echo "eco-handoff: the LEF equals release 1.0's"

# Release 1.1's timing models, committed beside release 1.0's
ECO_ABSTRACT_DIR = $(ABSTRACT_DIR)/release_1.1

eco-abstract: eco-handoff
	@mkdir -p $(ECO_ABSTRACT_DIR)
	cp $(ECO_DIR)/handoff/*.lib $(ECO_ABSTRACT_DIR)/

# The [frozen] table lists the ECO's new registers and removed gates; the committed one must match the build
ECO_FROZEN := signoff/$(DESIGN)_mask.frozen.toml
ECO_FROZEN_ARGS = --cells $(ECO_DIR)/eco_cells.txt --start $(BUILD)/final.def --out $(ECO_FROZEN)

eco-frozen: eco
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS)

eco-frozen-check: eco
	$(PYTHON) scripts/eco_frozen.py $(ECO_FROZEN_ARGS) --check

eco-picture: eco
	$(MAKE) picture $(ECO_AS_BUILD)

eco-checks: eco
	$(MAKE) $(ECO_CHECKS) $(ECO_AS_BUILD)

eco-equiv: eco
	$(MAKE) equiv-final $(ECO_AS_BUILD) EQUIV_FINAL_ODB=$(ECO_DIR)/final.odb \
		EQUIV_PLACED_ODB=$(ECO_DIR)/eco_2_place.odb EQUIV_STAGES=$(ECO_DIR)/stages

# Whole sign-off of release 1.1 from a clean build: release 1.0's flow, the ECO, its views, the command, the
# project's own checks on the ECO layout and its equivalence
eco-signoff: signoff-clean
	rm -rf $(ECO_DIR)
	$(MAKE) flow
	$(MAKE) eco
	$(MAKE) eco-frozen-check
	$(MAKE) eco-handoff
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS)
	$(MAKE) eco-checks
	$(MAKE) eco-equiv
