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

# Tool-specific commands, kept apart from the flow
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

# Floorplan
set core_utilization 0.53
set core_aspect 2.0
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
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF*x4* DFFHQx4* DFFLQ* ASYNC_DFF* DFFASR* DHL* DLL* ICG*}
