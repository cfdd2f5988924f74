# Checks of the targets that the sign-off command does not measure

CHECKS_DIR ?= $(BUILD)/checks
LEF_DIR := $(PLATFORM_DIR)/lef
STDCELL_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SEQ_LIBERTY := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
MACRO_MODELS := $(wildcard macros/*.v)
BENCH_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(DESIGN_JSON))

# The final layout where it exists, else the placed one
CHECKED_DEF ?= $(firstword $(wildcard $(BUILD)/final.def) $(BUILD)/2_place.def)
CLOCK_SPEF ?=
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
SCAN_NETLIST ?= $(CHECKS_DIR)/layout.v

.PHONY: checks regional-gates clock-report gated-share slvt-share utilization clock-off clock-off-netlist reset-x \
	reset-x-netlist scan-sim engine-assertions shift-hold-proof reset-release
checks: clock-report gated-share slvt-share utilization clock-off clock-off-netlist reset-x reset-x-netlist scan-sim \
	engine-assertions shift-hold-proof reset-release

# Kit cell models and the layout's netlist
$(CHECKS_DIR)/cells.v: scripts/cell_models.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --stdcell-dir $(STDCELL_MODELS) --seq-liberty $(SEQ_LIBERTY) --out $@

$(CHECKS_DIR)/layout.v: $(CHECKED_DEF) flow/layout_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(CHECKED_DEF) NETLIST_FILE=$@ $(PNR_RUN) flow/layout_netlist.tcl > $(CHECKS_DIR)/layout_netlist.log \
		2>&1 || { tail -5 $(CHECKS_DIR)/layout_netlist.log; exit 1; }
	@test -s $@

# Clock insertion and skew by region and corner
clock-report: $(CHECKED_DEF) $(SCAN_CHAINS) flow/clock_skew.tcl
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/clock_report.py --def $(CHECKED_DEF) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
		--lef-dir $(LEF_DIR) --sdc $(FUNC_SDC) --tcl flow/clock_arrivals.tcl --timer "$(PNR_RUN)" \
		--skew-tcl flow/clock_skew.tcl --scan-sdc $(SCAN_SDC) --scan-chains $(SCAN_CHAINS) \
		--out-dir $(CHECKS_DIR)/clock --report $(CHECKS_DIR)/clock_report.rst

# A reset pin that rises before a clock edge is taken by that edge, at every corner
reset-release: $(CHECKED_DEF)
	$(PYTHON) scripts/reset_release.py --def $(CHECKED_DEF) $(if $(CLOCK_SPEF),--spef $(CLOCK_SPEF)) \
		--tcl scripts/reset_release.tcl --timer "$(PNR_RUN)" --out-dir $(CHECKS_DIR)/release

# One regional gate per region, on the trunk; a copy with the output gate clocked from the transform gate's
# output must fail
regional-gates: $(CHECKED_DEF)
	$(PYTHON) scripts/regional_gates.py --def $(CHECKED_DEF)
	@mkdir -p $(CHECKS_DIR)
	@sed 's/ ( u_gate_output\\\/u_icg CLK )//; s/( u_gate_transform\\\/u_icg GCLK )/& ( u_gate_output\\\/u_icg CLK )/' \
		$(CHECKED_DEF) > $(CHECKS_DIR)/regional_gates_bad.def
	@if $(PYTHON) scripts/regional_gates.py --def $(CHECKS_DIR)/regional_gates_bad.def \
			> $(CHECKS_DIR)/regional_gates_bad.log; then \
		echo "regional-gates: FAIL: the output gate clocked off the trunk passed"; exit 1; \
	else echo "regional-gates: a copy with the output gate clocked off the trunk failed, as it must:" \
		"$$(grep -m1 FAIL $(CHECKS_DIR)/regional_gates_bad.log)"; fi
	@rm -f $(CHECKS_DIR)/regional_gates_bad.def

# Flops behind the regional gates, and SLVT cells
gated-share: $(CHECKED_DEF)
	$(PYTHON) scripts/gated_share.py --def $(CHECKED_DEF) --lef-dir $(LEF_DIR)

slvt-share: $(CHECKED_DEF)
	$(PYTHON) scripts/slvt_share.py --def $(CHECKED_DEF) --lef-dir $(LEF_DIR)

# Utilization at the start of placement, measured as the floorplan check does
utilization: $(BUILD)/1_floorplan.def
	$(PYTHON_EXE) scripts/utilization.py --floorplan-def $(BUILD)/1_floorplan.def --settings flow/settings.tcl \
		--lef-dir $(LEF_DIR)

# Transform clock off in the sustained workload, on the RTL and on the layout's netlist
clock-off: $(CHECKS_DIR)/cells.v
	$(SIM_RUN) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) tests/transform_clock_tb.sv \
		$(SIM_TOP_OPTION) transform_clock_tb +test=workload > $(CHECKS_DIR)/clock_off_rtl.log 2>&1; \
	status=$$?; $(PYTHON) scripts/clock_off_share.py $(CHECKS_DIR)/clock_off_rtl.log \
		--figure transform_clock_off_rtl_pct && test $$status -eq 0

clock-off-netlist: $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/layout.v
	$(SIM_RUN) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(CHECKS_DIR)/layout.v $(BENCH_FILES) \
		tests/transform_clock_tb.sv $(SIM_DEFINE_OPTION)NETLIST $(SIM_TOP_OPTION) transform_clock_tb +test=workload \
		> $(CHECKS_DIR)/clock_off_netlist.log 2>&1; \
	status=$$?; $(PYTHON) scripts/clock_off_share.py $(CHECKS_DIR)/clock_off_netlist.log \
		--figure transform_clock_off_netlist_pct && test $$status -eq 0

# Engine assertions: quiet on the RTL, and each fires on a broken schedule
engine-assertions: $(CHECKS_DIR)/cells.v
	$(PYTHON) scripts/engine_assertions.py --design $(DESIGN_JSON) --sim "$(SIM_RUN)" --top-option=$(SIM_TOP_OPTION) \
		--fail-pattern '$(SIM_ASSERT_PATTERN)' --models $(CHECKS_DIR)/cells.v $(MACRO_MODELS) \
		--work $(CHECKS_DIR)/engine_assertions

# The shift mode's hold false path reaches only scan flops' D pins, which shift never captures
shift-hold-proof: $(SCAN_NETLIST)
	$(PYTHON) scripts/shift_hold_proof.py --netlist $(SCAN_NETLIST) --sdc $(SCAN_SDC)

# Four-state resets from an unknown start, on the RTL and on the layout's netlist
reset-x: $(CHECKS_DIR)/cells.v
	$(SIM_RUN) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(RTL_FILES) tests/reset_x_tb.sv $(SIM_TOP_OPTION) reset_x_tb \
		> $(CHECKS_DIR)/reset_x_rtl.log 2>&1; \
	status=$$?; $(PYTHON) scripts/sim_figure.py $(CHECKS_DIR)/reset_x_rtl.log --figure reset_x_unknown_cycles \
		--max 0 --verdict "RESET X" --show "checking from|checked" && test $$status -eq 0

reset-x-netlist: $(CHECKS_DIR)/cells.v $(CHECKS_DIR)/layout.v
	$(SIM_RUN) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(CHECKS_DIR)/layout.v tests/reset_x_tb.sv \
		$(SIM_TOP_OPTION) reset_x_tb > $(CHECKS_DIR)/reset_x_netlist.log 2>&1; \
	status=$$?; $(PYTHON) scripts/sim_figure.py $(CHECKS_DIR)/reset_x_netlist.log --figure reset_x_unknown_cycles \
		--max 0 --verdict "RESET X" --show "checking from|checked" && test $$status -eq 0

# Shift through every chain of the stitched netlist
scan-sim: $(CHECKS_DIR)/cells.v $(SCAN_NETLIST) $(SCAN_CHAINS)
	$(PYTHON) scripts/scan_chains.py $(SCAN_CHAINS) --out $(CHECKS_DIR)/scan_plusargs.f
	$(SIM_RUN) $(CHECKS_DIR)/cells.v $(MACRO_MODELS) $(SCAN_NETLIST) tests/scan_shift_tb.sv \
		$(SIM_FILES_OPTION) $(CHECKS_DIR)/scan_plusargs.f $(SIM_TOP_OPTION) scan_shift_tb \
		> $(CHECKS_DIR)/scan_shift.log 2>&1; \
	status=$$?; $(PYTHON) scripts/sim_figure.py $(CHECKS_DIR)/scan_shift.log --figure scan_chain_faults --max 0 \
		--verdict "SCAN SHIFT" --show "^chain " && test $$status -eq 0
