# Release 2.0's layout: release 1.0's settings but for these

# Routing
# The gcells at the west pins of the engine's east register files (x 158.5 um) overflowed by one track at 0.25,
# 0.20 and 0.15 on every layer, and at 0.05 on M4 and M6. Their horizontal room is M6 over the macro edge,
# which the write-data nets of both banks cross from drivers east of it.
set routing_layer_adjustments {M6 0.05}

# Clock tree
# The gated trees end 25 to 35 ps later than release 1.0's at SS. The trunk wins that back with faster cells:
# the clock muxes in LVT, the regional gates in the fast gate cell and the trunk buffers one size up. The macro
# branches then follow the registers, so the macros keep their lead and the clock's skew stays under 80 ps.
set clock_trunk_buffer BUFx16f_ASAP7_75t_L
set clock_trunk_masters {u_clock_mux_core/u_mux AO22x2_ASAP7_75t_L u_gate_pfb/u_icg ICGx5p33DC_ASAP7_75t_L
    u_gate_subband/u_icg ICGx5p33DC_ASAP7_75t_L u_gate_transform/u_icg ICGx5p33DC_ASAP7_75t_L
    u_gate_output/u_icg ICGx5p33DC_ASAP7_75t_L}
set macro_clock_skew_aim 60.0
