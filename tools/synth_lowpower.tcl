# Synthesis of the low-power layout: release 1.0's script with local clock gates inferred below the regional gates

# Groups under LOCAL_GATE_MIN_BITS keep their multiplexers, and so do the registers in LOCAL_GATE_EXCEPT, whose
# enables are on too often for a gate to pay. The sample and ring clocks get no gates, by the plan, and neither
# does the free clk_core tree, whose latest sink sets the clock's skew budget. The run record of the power
# analysis derives the width and the list.
set ungated_units {u_capture u_fifo u_ring u_regmap u_crossing u_scheduler u_copies u_reset_sync_core
    u_reset_sync_smp u_reset_sync_ring u_gate_pfb u_gate_subband u_gate_transform u_gate_output}
set_clock_gating -cells ICGx3_ASAP7_75t_L -min_bits $::env(LOCAL_GATE_MIN_BITS) \
    -except [concat $ungated_units $::env(LOCAL_GATE_EXCEPT)]

source [file dirname [info script]]/synth.tcl

# Clock-gating hints for the equivalence checker
write_hints $::env(RESULTS_DIR)/hints
