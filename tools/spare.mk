# Commands of the spare-cell steps, included by mk/spare_map.mk

# Synthesis onto the spare kinds, and release 1.0's script for the same sources, on a pinned thread count; the
# netlist is the same at any count
SPARE_SYNTH_SCRIPT := tools/synth_spare.tcl
SPARE_SYNTH_THREADS := 4
SPARE_SYNTH_RUN = THREADS=$(SPARE_SYNTH_THREADS) $(SYNTH_TOOL) $(SPARE_SYNTH_SCRIPT)
SPARE_RELEASE_SYNTH_RUN = THREADS=$(SPARE_SYNTH_THREADS) $(SYNTH_RUN)

# A synthesis netlist against its RTL, with its stages as hints
SYNTH_EQUIV_THREADS := 4
SYNTH_EQUIV_WALL_S := 600
SYNTH_EQUIV_RUN = SYNTH_TOOL=$(SYNTH_TOOL) EQUIV_TOOL=$(EQUIV_TOOL) tools/synth_equiv.sh
