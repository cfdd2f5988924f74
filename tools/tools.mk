# Tool commands and their own options, included by the Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
SIM_TOOL ?= poppy
EQUIV_TOOL ?= eqcheck

# Synthesis runs one script that reads its settings from the environment
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# Layout stages: one batch session a script, with the thread count pinned
PNR_RUN = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)
PNR_LOG_OPTION = -log

# Commands of the router's own that the flow scripts source where present
PNR_HOOKS := tools/hooks

# Equivalence of the placed netlist with the RTL, with threads and wall time pinned
EQUIV_THREADS := 8
EQUIV_WALL_S := 1200
EQUIV_RUN = SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	tools/equiv.sh $(EQUIV_THREADS) $(EQUIV_WALL_S)

# Equivalence of the final netlist, shift off and functional against the RTL and in shift against the placed
# netlist, each with its own wall time, so that all three together stay inside a sign-off run
EQUIV_FINAL_THREADS := 4
EQUIV_FINAL_WALL_S := 420
EQUIV_FUNC_WALL_S := 240
EQUIV_SHIFT_WALL_S := 120
EQUIV_FINAL_RUN = SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	tools/equiv_final.sh $(EQUIV_FINAL_THREADS) $(EQUIV_FINAL_WALL_S) $(EQUIV_FUNC_WALL_S) $(EQUIV_SHIFT_WALL_S)
EQUIV_FINAL_SCAN_NETLIST = $(RESULTS_DIR)/equiv_final/shift/in/final.v

# Placed netlist of a layout with inferred clock gates against the RTL, through the synthesis netlists of the same
# sources without and with the gates, with the final proof's threads and wall times
EQUIV_GATED_RUN = SYNTH_TOOL=$(SYNTH_TOOL) PNR_TOOL=$(PNR_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) \
	tools/equiv_gated.sh $(EQUIV_FINAL_THREADS) $(EQUIV_FINAL_WALL_S) $(EQUIV_FUNC_WALL_S)

# Simulations of the checks in mk/checks.mk: four states, cell delays off, threads pinned
SIM_THREADS := 4
SIM_RUN = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
SIM_TOP_OPTION = --top
SIM_FILES_OPTION = -f
SIM_DEFINE_OPTION = +define+

# A failed immediate assertion in the simulator's log
SIM_ASSERT_PATTERN := \[ProcAssertFail\]
