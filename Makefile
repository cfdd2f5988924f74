# Build of the dedispersion slice from synthesis to GDS

include tools/tools.mk

DESIGN := dedispersion_slice
THREADS ?= 8
DESIGN_JSON ?= design.json
BUILD ?= build/$(DESIGN)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PIN_ORDER_FILE ?= doc/pin_order.csv
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
LAYOUT_PICTURE ?= doc/layout.png

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
MACRO_NAMES := fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46
# A release whose netlist names other crossing pins takes its own constraints folder
SDC_DIR ?= constraints
FUNC_SDC := $(SDC_DIR)/func.sdc
SCAN_SDC := $(SDC_DIR)/scan_shift.sdc

RESULTS_DIR := $(BUILD)
REPORTS_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs

export PLATFORM_DIR THREADS MACRO_NAMES RESULTS_DIR REPORTS_DIR PIN_ORDER_FILE PNR_HOOKS LAYOUT_SETTINGS
export DESIGN_TOP := $(DESIGN)
export SDC_FILE := $(FUNC_SDC)
export SYNTH_NETLIST := $(BUILD)/synth.v
export SYNTH_REPORT_DIR := $(REPORTS_DIR)
export RTL_FILES

.PHONY: all synth floorplan global_place scan place cts route eco final gds picture flow check hold-trace clean FORCE
all: flow
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/1_floorplan.odb
global_place: $(BUILD)/2_1_global_place.odb
scan: $(BUILD)/2_2_scan_stitch.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
eco: $(BUILD)/final.odb
final: $(REPORTS_DIR)/final_timing.rpt
gds: $(BUILD)/final.gds
picture: $(LAYOUT_PICTURE)
flow: final gds

# Content stamps
# A stage is redone when the hash of its inputs and settings changes. The stamp is rewritten only then, so
# file dates alone never start a stage.
define content_stamp
	@mkdir -p $(@D) $(REPORTS_DIR) $(LOG_DIR)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F) changed"; fi
endef

LAYOUT_SCRIPTS := flow/settings.tcl $(LAYOUT_SETTINGS) $(wildcard $(PNR_HOOKS)/*.tcl)

$(BUILD)/synth.stamp: $(RTL_FILES) $(DESIGN_JSON) $(SYNTH_SCRIPT) $(SYNTH_SOURCES) tools/tools.mk $(FUNC_SDC) FORCE
	$(call content_stamp,$(SYNTH_RUN) $(THREADS) $(MACRO_NAMES) $(PLATFORM_DIR)$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL files in $(DESIGN_JSON)"; exit 1; }
	$(SYNTH_RUN) > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v $(FUNC_SDC) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl \
		flow/pdn.tcl $(LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/1_1_floorplan.log flow/floorplan.tcl
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/1_2_scan.log flow/scan_swap.tcl
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/1_3_pins.log flow/pins.tcl
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/1_4_pdn.log flow/pdn.tcl

$(BUILD)/place.stamp: $(BUILD)/1_floorplan.odb $(FUNC_SDC) flow/place.tcl $(LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(BUILD)/2_1_global_place.odb: $(BUILD)/place.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/2_1_global_place.log flow/place.tcl

$(BUILD)/scan.stamp: $(BUILD)/2_1_global_place.odb flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(BUILD)/2_2_scan_stitch.odb: $(BUILD)/scan.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/2_2_scan_stitch.log flow/scan_stitch.tcl

$(BUILD)/detail_place.stamp: $(BUILD)/2_2_scan_stitch.odb $(FUNC_SDC) flow/detail_place.tcl $(LAYOUT_SCRIPTS) \
		tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(BUILD)/2_place.odb: $(BUILD)/detail_place.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/2_place.log flow/detail_place.tcl

# Clock tree, routing and fill
$(BUILD)/cts.stamp: $(BUILD)/2_place.odb $(FUNC_SDC) flow/cts.tcl flow/local_gates.tcl flow/clock_latency.tcl \
		$(LAYOUT_SCRIPTS) \
		tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(BUILD)/3_cts.odb: $(BUILD)/cts.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/3_cts.log flow/cts.tcl

$(BUILD)/route.stamp: $(BUILD)/3_cts.odb $(FUNC_SDC) flow/route.tcl $(LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(BUILD)/4_route.odb: $(BUILD)/route.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/4_route.log flow/route.tcl

# Hold ECO on the routed design
$(BUILD)/eco.stamp: $(BUILD)/4_route.odb $(FUNC_SDC) flow/eco.tcl flow/vt_swap.tcl $(LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR)$(ECO_SETTINGS))

$(BUILD)/final.odb: $(BUILD)/eco.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/5_eco.log flow/eco.tcl

$(BUILD)/final.stamp: $(BUILD)/final.odb $(FUNC_SDC) flow/final_report.tcl flow/clock_latency.tcl \
		$(LAYOUT_SCRIPTS) tools/tools.mk FORCE
	$(call content_stamp,$(PNR_RUN) $(PLATFORM_DIR))

$(REPORTS_DIR)/final_timing.rpt: $(BUILD)/final.stamp
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/5_final_report.log flow/final_report.tcl

# GDS and picture, with the open tools
$(BUILD)/gds.stamp: $(BUILD)/final.odb scripts/stream_gds.py FORCE
	$(call content_stamp,$(PYTHON_EXE) $(PLATFORM_DIR))

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/final.def --platform $(PLATFORM_DIR) \
		--macros $(MACRO_NAMES) --output $@ > $(LOG_DIR)/6_gds.log 2>&1 || { tail -20 $(LOG_DIR)/6_gds.log; exit 1; }

$(BUILD)/picture.stamp: $(BUILD)/final.gds scripts/layout_picture.py FORCE
	$(call content_stamp,$(PYTHON_EXE))

$(LAYOUT_PICTURE): $(BUILD)/picture.stamp
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final.gds $@ \
		> $(LOG_DIR)/6_picture.log 2>&1 || { tail -20 $(LOG_DIR)/6_picture.log; exit 1; }

# Hold buffers of the final layout by path class and stage
hold-trace: $(REPORTS_DIR)/final_timing.rpt flow/hold_trace.tcl
	$(PNR_RUN) $(PNR_LOG_OPTION) $(LOG_DIR)/7_hold_trace.log flow/hold_trace.tcl
	@cat $(REPORTS_DIR)/hold_trace.rpt

# Floorplan, scan and constraint checks on the placed design
check: $(BUILD)/2_place.odb
	$(PYTHON) scripts/check_flow.py --logs $(LOG_DIR) --reports $(REPORTS_DIR)
	$(PYTHON_EXE) scripts/check_floorplan.py --floorplan-def $(BUILD)/1_floorplan.def \
		--placed-def $(BUILD)/2_place.def --settings flow/settings.tcl --lef-dir $(PLATFORM_DIR)/lef

clean:
	rm -rf $(BUILD)

FORCE:

include mk/equiv.mk

include $(filter-out mk/equiv.mk,$(wildcard mk/*.mk))
