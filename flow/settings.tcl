# Flow settings by stage, shared by every layout script

set platform_dir $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design_top $::env(DESIGN_TOP)
set sdc_file $::env(SDC_FILE)
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

# Libraries at the slow corner
proc read_libraries {} {
    global platform_dir macro_masters
    set libdir $platform_dir/lib/NLDM
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
        read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
        read_liberty $libdir/$macro.lib
    }
}

# Libraries at the slow and the fast corner, for the tree and the stages after it. The macros have one
# typical view, which serves both.
proc read_corner_libraries {} {
    global platform_dir macro_masters
    set libdir $platform_dir/lib/NLDM
    define_corners slow fast
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach {corner tag} {slow SS fast FF} {
        foreach vt {L R SL} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
            read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $libdir/$macro.lib
        }
    }
}

# Tool-specific commands, kept apart from the flow. A hook may add the router's own options to hold repair.
set ::hold_repair_options {}
proc source_hook {stage} {
    if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)/$stage.tcl]} {
        source $::env(PNR_HOOKS)/$stage.tcl
    }
}

proc write_checkpoint_files {name} {
    global results
    write_db $results/$name.odb
    write_def $results/$name.def
}

proc worst_slack {side} {
    with_output_to_variable text { report_worst_slack -$side -digits 1 }
    if {![regexp {worst slack \w+ ([-\d.]+)} $text -> slack]} { error "no worst slack in: $text" }
    return $slack
}

proc check_overflow {file} {
    if {![file exists $file]} return
    set stream [open $file]
    set text [read $stream]
    close $stream
    set count [regexp -all {violation type:} $text]
    if {$count} { error "global route leaves $count congested gcells, see $file" }
}

# Floorplan
# The outline was frozen at RTL freeze, when 53% starting utilization at 2:1 gave 454 rows of 4,540 sites. A later
# change of cell area shows as a change of utilization, not of outline.
set core_width 245.16
set core_height 122.58
set core_margin 2.16
set macro_area_um2 8295
set site_name asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_grid_y 0.048
set macro_halo_x 1.08
set macro_halo_y 1.08
set south_band 36.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Region boundaries as fractions of the core width
set region_input_end 0.17
set region_subband_end 0.54
set region_transform_end 0.87

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Placement
set place_density 0.62
set port_buffer_cell BUFx4_ASAP7_75t_R
set clock_ports {clk_core clk_smp clk_ring clk_scan}
set clock_port_buffer_cell BUFx12f_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF*x4* DFFHQx4* DFFLQ* ASYNC_DFF* DFFASR* DHL* DLL* ICG*}

# Scan
# Chains visit the clock trees in this order, roughly west to east, and each change of tree costs a lockup latch
set scan_clock_roots {
    smp u_clock_mux_smp/u_mux
    pfb u_gate_pfb/u_icg
    subband u_gate_subband/u_icg
    transform u_gate_transform/u_icg
    output u_gate_output/u_icg
    core u_clock_mux_core/u_mux
    ring u_clock_mux_ring/u_mux
}
set scan_tree_order {smp pfb subband transform output core ring}
set scan_stripe_height 5.4
set lockup_master DLLx1_ASAP7_75t_R
set scan_out_gate_master AND2x2_ASAP7_75t_R
set scan_enable_leaf_buffer BUFx4_ASAP7_75t_R
set scan_enable_buffer BUFx8_ASAP7_75t_R
set scan_enable_leaf_fanout 40
set scan_enable_fanout 12

# Clock tree
set clock_corners {slow fast}
set clock_spine_offset 18.0
set clock_trunk_buffer BUFx12f_ASAP7_75t_L
set clock_trunk_masters {}
set macro_clock_skew_aim {}
# Distance that keeps each regional gate inside its region of the plan; none leaves it above the centre of its flops
set regional_gate_inset {}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_balance_rounds 3
set clock_balance_step 24.0
set macro_branch_position 0.4
# Inferred gates are copied to clusters of at most this many flops and this span (width plus height, um), each
# copy in a gate cell as fast as the leaf buffer that it replaces (about 37 ps at SS into 12 fF)
set local_gate_cluster_size 25
set local_gate_cluster_span 20.0
set local_gate_master ICGx3_ASAP7_75t_L
set scan_clock_delay_cells {smp 2 ring 7}
set hold_margin 10
# With no margin, repair after the tree gave slack back for area and leakage down to about 10 ps
set setup_margin 30

# Routing
set routing_adjustment 0.25
set routing_layer_adjustments {}
set route_slack_limit 25
set route_time_limit 2400
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL
    FILLERxp5_ASAP7_75t_SL}

# Another layout of the same design sets its own values over these, from one file or several in order
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
    foreach layout_settings $::env(LAYOUT_SETTINGS) {
        source $layout_settings
    }
}
