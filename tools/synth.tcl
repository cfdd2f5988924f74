# Synthesis of the slice at the slow corner

set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM

# LVT first: it sets the flops and the clock buffers
foreach vt {L R SL} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}

# Macros, typical view only
foreach macro $::env(MACRO_NAMES) {
    read_liberty $libdir/$macro.lib
}

# DFFHQx4 has no scan twin, and the scan swap wants DFFHQN everywhere
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* ASYNC_DFF* DFFASR* DHL* DLL*}

set_thread_count $::env(THREADS)

set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# TAPS is the sizing parameter of the filter; the RTL default is the chosen value
set parameters {}
if {[info exists ::env(TAPS)]} {
    lappend parameters -parameter TAPS=$::env(TAPS)
}
read_rtl -top $::env(DESIGN_TOP) {*}$parameters {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -effort medium -stages $::env(RESULTS_DIR)/stages
report_results
report_design_area > $::env(SYNTH_REPORT_DIR)/synth_area.rpt
report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_cells.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORT_DIR)/synth_paths.rpt
write_netlist -flat $::env(SYNTH_NETLIST)
