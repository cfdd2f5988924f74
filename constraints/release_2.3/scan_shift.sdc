# Release 2.3, scan shift mode: every flop on clk_scan through the clock muxes (ps, fF).
# The constraints of releases 1.0 to 2.2, with release 2.3's two hold synchronizers of the sample FIFO among the
# functional inputs.

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# Mode
# Test mode is held on, so the clock muxes pass clk_scan to every flop.
set_case_analysis 1 [get_ports scan_mode]
# Shift is held on, so the regional gates are forced open and every chain shifts.
set_case_analysis 1 [get_ports scan_en]
# The muxes deselect the functional clocks during shift, so they are taken as still and only clk_scan reaches
# the flops.
set_case_analysis 0 [get_ports {clk_core clk_smp clk_ring}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have typical views only, so they carry twice the standard derate.
set sram_cells [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Ports at half the shift period
set scan_outside [at_mean_arrival clk_scan]
set timed_inputs [get_ports {scan_in[*] smp_data[*] smp_valid smp_sync ring_in_data[*] ring_in_valid}]
set timed_outputs [get_ports {scan_out[*] out_data[*] out_valid out_subband[*] out_frame[*] out_offset[*] ring_out_data[*] ring_out_valid}]
set_input_delay {*}$scan_outside -max 5000 $timed_inputs
set_input_delay {*}$scan_outside -min 0 $timed_inputs
set_output_delay {*}$scan_outside -max 5000 $timed_outputs
set_output_delay {*}$scan_outside -min 0 $timed_outputs

# Resets
# The reset pins stay asynchronous in shift and reach only their synchronizers, now clocked by clk_scan. Each is
# bounded by one shift period instead of a port budget.
set_max_delay -ignore_clock_latency 10000 -from [get_ports {rst_core_n rst_smp_n rst_ring_n}] -to [get_pins u_reset_sync_*/pin_meta*/D]
# Hold has no meaning for an asynchronous pin, and the synchronizers absorb any arrival.
set_false_path -hold -from [get_ports {rst_core_n rst_smp_n rst_ring_n}] -to [get_pins u_reset_sync_*/pin_meta*/D]

# Clock-domain crossings
set functional_inputs [get_pins {u_crossing/req_meta/meta*/D u_crossing/ring_reset_meta/meta*/D u_crossing/core_value*/D
    u_crossing/ack_meta/meta*/D u_crossing/core_reset_meta/meta*/D u_crossing/ring_answer*/D
    u_fifo/*u_write_gray_sync*/meta*/D u_fifo/*u_smp_reset_sync*/meta*/D u_fifo/*u_read_gray_sync*/meta*/D
    u_fifo/*u_core_reset_sync*/meta*/D u_fifo/*u_write_held_sync*/meta*/D u_fifo/*u_read_held_sync*/meta*/D
    u_regmap/*_meta/meta*/D}]
# In shift every flop takes SI, so the functional inputs of the crossings are never captured in this mode: the
# scan flop's next state is SI whenever SE is 1, and scan_en is held at 1 by case analysis here. The three trees
# reach them from clk_scan through different muxes and agree only to some tens of ps, so hold into these inputs
# is left out here. The chains themselves, lockup latches included, stay fully timed.
set_false_path -hold -to $functional_inputs
