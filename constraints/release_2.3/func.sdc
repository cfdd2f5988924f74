# Release 2.3, functional mode: scan off, each clock mux passes its own clock (ps, fF).
# The constraints of releases 1.0 to 2.2, with release 2.3's two hold synchronizers of the sample FIFO among the
# crossing pins.

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_core -period 976.5625 [get_ports clk_core]
set_clock_uncertainty -setup 29.3 [get_clocks clk_core]

create_clock -name clk_smp -period 3906.25 [get_ports clk_smp]
set_clock_uncertainty -setup 117.2 [get_clocks clk_smp]

create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]

set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan is held off in this mode, so the clock muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# The layout flow sets scan_en_free after the clock tree, so that the shift paths between flops of one clock get
# hold repair as well.
if {!([info exists ::scan_en_free] && $::scan_en_free)} {
    # Shift is held off, so the flops capture their functional data and the regional gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
}
# The shift clock is held still by the tester in this mode.
set_case_analysis 0 [get_ports clk_scan]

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

# West: samples on clk_smp
# clk_smp is forwarded with the samples, so their window is given against the clock pin itself.
set smp_inputs [get_ports {smp_data[*] smp_valid smp_sync}]
set_input_delay -clock clk_smp -max 1560 $smp_inputs
set_input_delay -clock clk_smp -min 200 $smp_inputs
if {[info exists ::scan_en_free] && $::scan_en_free} {
    # The layout flow times the functional mode alone, but in shift the capture flops take these pins against
    # the trees' mean arrival, later than clk_smp's own tree. The flow opens the window 30 ps early, so that
    # its hold repair leaves these paths enough delay for the shift mode as well.
    set_input_delay -clock clk_smp -min 170 $smp_inputs
}

# East: output lanes and sideband on clk_core
set core_outside [at_mean_arrival clk_core]
set east_outputs [get_ports {out_data[*] out_valid out_subband[*] out_frame[*] out_offset[*]}]
set_output_delay {*}$core_outside -max 440 $east_outputs
set_output_delay {*}$core_outside -min 0 $east_outputs

# North: register ring on clk_ring
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 5000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Resets
# Each reset pin is asynchronous and sampled only by its own two-flop synchronizer, so the pin is bounded by one
# period of that domain instead of a port budget.
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports rst_core_n] -to [get_pins u_reset_sync_core/pin_meta*/D]
# Hold has no meaning for an asynchronous pin, and the synchronizer absorbs any arrival.
set_false_path -hold -from [get_ports rst_core_n] -to [get_pins u_reset_sync_core/pin_meta*/D]

# rst_smp_n is asynchronous and read only by its synchronizer, so one clk_smp period bounds it.
set_max_delay -ignore_clock_latency 3906.25 -from [get_ports rst_smp_n] -to [get_pins u_reset_sync_smp/pin_meta*/D]
# Hold has no meaning for this asynchronous pin either.
set_false_path -hold -from [get_ports rst_smp_n] -to [get_pins u_reset_sync_smp/pin_meta*/D]

# rst_ring_n is asynchronous and read only by its synchronizer, so one clk_ring period bounds it.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_ring_n] -to [get_pins u_reset_sync_ring/pin_meta*/D]
# Hold has no meaning for this asynchronous pin either.
set_false_path -hold -from [get_ports rst_ring_n] -to [get_pins u_reset_sync_ring/pin_meta*/D]

# Sample FIFO crossing, clk_smp and clk_core
# Gray pointers, the other side's reset and its hold reach each side only through two-flop synchronizers. A
# pointer returns to 0 only while the other side is held, so it changes by one step at a time while it is
# sampled. One core period keeps the bit skew of a pointer below one step of either side.
set fifo_to_core [get_pins {u_fifo/*u_write_gray_sync*/meta*/D u_fifo/*u_smp_reset_sync*/meta*/D
    u_fifo/*u_write_held_sync*/meta*/D}]
set fifo_to_smp [get_pins {u_fifo/*u_read_gray_sync*/meta*/D u_fifo/*u_core_reset_sync*/meta*/D
    u_fifo/*u_read_held_sync*/meta*/D}]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_smp] -to $fifo_to_core
# The read pointer, the core reset and the read side's hold go back to clk_smp under the same bound.
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_core] -to $fifo_to_smp
# Asynchronous clocks: the synchronizer first stage has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks clk_smp] -to $fifo_to_core
# Asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk_core] -to $fifo_to_smp

# Ring crossing, clk_ring and clk_core
# The request, acknowledge and reset flags pass two-flop synchronizers. The held word is still from the
# request until the acknowledge returns, and the chirp answer from the acknowledge until the next request,
# since no reset clears it. One core period bounds all of them well inside the handshake.
set ring_to_core [get_pins {u_crossing/req_meta/meta*/D u_crossing/ring_reset_meta/meta*/D u_crossing/core_value*/D}]
set core_to_ring [get_pins {u_crossing/ack_meta/meta*/D u_crossing/core_reset_meta/meta*/D u_crossing/ring_answer*/D}]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_ring] -to $ring_to_core
# The acknowledge, the core reset and the chirp answer go back to clk_ring under the same bound.
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk_core] -to $core_to_ring
# Asynchronous clocks: the handshake, not the clock relation, orders these transfers.
set_false_path -hold -from [get_clocks clk_ring] -to $ring_to_core
# Asynchronous clocks, as above.
set_false_path -hold -from [get_clocks clk_core] -to $core_to_ring

# Register map status, clk_core and clk_smp into clk_ring
# Status levels (overflow, lock, sync error, map valid) reach the ring only through two-flop synchronizers in
# the register map, and each is a single bit. One core period bounds them.
set status_to_ring [get_pins u_regmap/*_meta/meta*/D]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks {clk_core clk_smp}] -to $status_to_ring
# Asynchronous clocks: the synchronizer first stage has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks {clk_core clk_smp}] -to $status_to_ring

# Scan chains
# The layout flow times the scan inputs against clk_core, whose tree clk_scan follows in shift, so that the first
# flop of each chain gets hold repair there. Sign-off times them in the shift mode only.
set scan_inputs [get_ports {scan_in[*]}]
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_input_delay {*}$core_outside -max 500 $scan_inputs
    set_input_delay {*}$core_outside -min 0 $scan_inputs
} else {
    # scan_in reaches only SI pins, which take nothing while scan_en is 0 in this mode. One core period bounds
    # the inputs anyway, so that no path is left untimed.
    set_max_delay -ignore_clock_latency 976.5625 -from $scan_inputs
    # No hold relation: the input is static in this mode.
    set_false_path -hold -from $scan_inputs
}

# Lockup latches exist only once the chains are stitched after placement
if {[llength [get_cells -quiet scan_lockup_*]]} {
    # One chain passes from clk_core to clk_ring through a lockup latch on clk_core. Shift is off in this mode,
    # so the latch carries no functional data to clk_ring, but a core period still bounds the crossing.
    set_max_delay -ignore_clock_latency 976.5625 -from [get_cells scan_lockup_*] -to [get_clocks clk_ring]
    # Asynchronous clocks: no hold relation between the latch and the clk_ring flop behind it.
    set_false_path -hold -from [get_cells scan_lockup_*] -to [get_clocks clk_ring]
}
