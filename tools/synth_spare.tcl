# Synthesis of the slice onto the spare cell kinds, for metal-only changes

set platform $::env(PLATFORM_DIR)
set libdir $platform/lib/NLDM

# Same libraries and order as tools/synth.tcl, so that flops map as in the release
foreach vt {L R SL} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro $::env(MACRO_NAMES) {
    read_liberty $libdir/$macro.lib
}

# Logic only from the logic kinds of a spare group (SPARE_LOGIC_KINDS) and its tie cells; flops as the release
# maps them (DFFHQN, which the floorplan swaps for SDFH)
set release_flops {}
foreach vt {L R SL} {
    foreach size {1 2 3} {
        lappend release_flops DFFHQNx${size}_ASAP7_75t_$vt
    }
}
set_dont_use *
unset_dont_use [concat $::env(SPARE_LOGIC_KINDS) TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R $release_flops]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

set_thread_count $::env(THREADS)

set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design $::env(DESIGN_TOP)

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A cone must take as few spares as it can, so area leads and the clock comes second
synthesize -effort medium -goal area
report_results
report_cell_usage > $::env(SYNTH_REPORT_DIR)/synth_cells.rpt
write_netlist -flat $::env(SYNTH_NETLIST)
