# Synthesis of the low-power layout: its own script, which sources release 1.0's
LOWPOWER_SYNTH_SCRIPT := tools/synth_lowpower.tcl
LOWPOWER_SYNTH_SOURCES := tools/synth.tcl

# The equivalence checker lets the layout's copies of an inferred gate stand for it
LOWPOWER_EQUIV_KEYS := cloned_gates=allow
