# Hand-off views of the block for chip integration, written from the final layout

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOG_DIR := $(HANDOFF_DIR)/logs
HANDOFF_MODES := func scan_shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPTS := flow/settings.tcl flow/handoff_libraries.tcl
ABSTRACT_DIR := abstract

HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
HANDOFF_NETLISTS := $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN)_physical.v
HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef)
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))

.PHONY: handoff abstract
handoff: $(HANDOFF_DIR)/$(DESIGN).gds $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIBERTY)

# One router run a view: it fails on an error in its log too, and leaves no part of a view behind
# $(1) log name, $(2) script, $(3) settings, $(4) views
define handoff_run
	@mkdir -p $(HANDOFF_LOG_DIR)
	$(3) HANDOFF_DIR=$(HANDOFF_DIR) $(PNR_RUN) $(PNR_LOG_OPTION) $(HANDOFF_LOG_DIR)/$(1).log $(2) > /dev/null \
		&& ! grep '^\[ERROR' $(HANDOFF_LOG_DIR)/$(1).log \
		|| { rm -f $(4); tail -5 $(HANDOFF_LOG_DIR)/$(1).log; exit 1; }
endef

# GDS as the flow merged it with the kit's cell layouts
$(HANDOFF_DIR)/$(DESIGN).gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# Clock pins are the ports that a mode's constraints define clocks on. Every pin's use and direction is then
# held to the port table of the interface.
HANDOFF_MODE_SDCS := $(foreach mode,$(HANDOFF_MODES),$(SDC_DIR)/$(mode).sdc)
INTERFACE_DOC := doc/interface.rst

$(HANDOFF_LEF): $(BUILD)/final.odb $(PIN_ORDER_FILE) $(HANDOFF_MODE_SDCS) $(INTERFACE_DOC) flow/handoff_lef.tcl \
		scripts/check_abstract_pins.py $(HANDOFF_SCRIPTS)
	$(call handoff_run,lef,flow/handoff_lef.tcl,HANDOFF_MODE_SDCS="$(HANDOFF_MODE_SDCS)",$@)
	$(PYTHON) scripts/check_abstract_pins.py --lef $@ --interface $(INTERFACE_DOC) || { rm -f $@; exit 1; }

$(HANDOFF_NETLISTS) &: $(BUILD)/final.odb flow/handoff_netlist.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_run,netlist,flow/handoff_netlist.tcl,,$(HANDOFF_NETLISTS))

$(HANDOFF_SPEF) &: $(BUILD)/final.odb flow/handoff_parasitics.tcl $(HANDOFF_SCRIPTS)
	$(call handoff_run,parasitics,flow/handoff_parasitics.tcl,,$(HANDOFF_SPEF))

# Boundary constraints of each mode, from its sign-off SDC
$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(SDC_DIR)/%.sdc $(BUILD)/final.odb $(HANDOFF_SPEF) flow/handoff_sdc.tcl \
		$(HANDOFF_SCRIPTS)
	$(call handoff_run,sdc_$*,flow/handoff_sdc.tcl,HANDOFF_MODE=$* HANDOFF_SDC=$<,$@)

# Timing model of each mode and corner, named MODE_CORNER
liberty_corner = $(lastword $(subst _, ,$(1)))
liberty_mode = $(patsubst %_$(call liberty_corner,$(1)),%,$(1))

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD)/final.odb $(HANDOFF_SPEF) $(HANDOFF_SDC) flow/handoff_liberty.tcl \
		$(HANDOFF_SCRIPTS)
	$(call handoff_run,liberty_$*,flow/handoff_liberty.tcl,\
		HANDOFF_MODE=$(call liberty_mode,$*) HANDOFF_CORNER=$(call liberty_corner,$*),$@)

# The text views are committed in abstract/, where sign-off's rebuilt check compares them with the built ones
abstract: $(HANDOFF_LEF) $(HANDOFF_LIBERTY)
	@mkdir -p $(ABSTRACT_DIR)
	cp $^ $(ABSTRACT_DIR)/
