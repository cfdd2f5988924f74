# Libraries of the named sign-off corners for the hand-off views

proc read_handoff_libraries {corners} {
    global platform_dir macro_masters
    set libdir $platform_dir/lib/NLDM
    define_corners {*}$corners
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    foreach corner $corners {
        foreach vt {L R SL} {
            read_liberty -corner $corner $libdir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
            read_liberty -corner $corner $libdir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
            read_liberty -corner $corner $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
        }
        # The macros have one typical view, which serves every corner
        foreach macro $macro_masters {
            read_liberty -corner $corner $libdir/$macro.lib
        }
    }
}

# Inputs of a view
proc require_file {path} {
    if {![file isfile $path]} { error "missing input $path" }
}
