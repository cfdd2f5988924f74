# Synthesis of the low-power layout: its own script, which sources release 1.0's
LOWPOWER_SYNTH_SCRIPT := tools/synth_lowpower.tcl
LOWPOWER_SYNTH_SOURCES := tools/synth.tcl

# The final netlist's copies of the inferred gates are paired with the placed netlist's gates, and the placed
# netlist is proved against the RTL through the patched RTL's synthesis without gates (release 1.0's script, in
# the folder of make eco-synth)
LOWPOWER_EQUIV_ENV = EQUIV_GATE_COPIES=1 EQUIV_UNGATED_DIR=$(ECO_DIR)
