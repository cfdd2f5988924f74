# Capture window of each reset synchronizer's first flop, as times after the clock's rising edge at its pin

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(RELEASE_CORNER)
set libdir $platform_dir/lib/NLDM
set macro_masters {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
foreach vt {L R SL} {
    read_liberty $libdir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $libdir/$macro.lib
}
read_def $::env(RELEASE_DEF)

# Parasitics
set parasitics $::env(RELEASE_PARASITICS)
switch -- [lindex $parasitics 0] {
    spef {
        read_spef [lindex $parasitics 1]
    }
    extract {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef [lindex $parasitics 1]
        read_spef [lindex $parasitics 1]
    }
    default {
        error "unknown parasitics source $parasitics"
    }
}

# Functional clocks through the built tree, with the sign-off derates
set periods {clk_core 976.5625 clk_smp 3906.25 clk_ring 10000}
foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Each reset pin is launched at its clock's edge at the pins, so the setup slack less a period is the time after
# that edge from which the first flop may miss the rise, and minus the hold slack the time until which it may
# still take it
set stream [open $::env(RELEASE_REPORT) w]
foreach domain {core smp ring} {
    set port [get_ports rst_${domain}_n]
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $port
    set_input_delay 0 -clock clk_$domain $port
    set flops [get_pins u_reset_sync_${domain}/pin_meta*/D]
    if {[llength $flops] != 1} {
        puts $stream "missing\t$domain"
        continue
    }
    set late [lindex [sta::find_timing_paths -path_delay max -from $port -to $flops] 0]
    set early [lindex [sta::find_timing_paths -path_delay min -from $port -to $flops] 0]
    if {$late eq "" || $early eq ""} {
        puts $stream "unreached\t$domain"
        continue
    }
    set period [dict get $periods clk_$domain]
    set opens [expr {[$late slack] * 1e12 - $period}]
    set closes [expr {-[$early slack] * 1e12}]
    puts $stream [format "window\t%s\t%.1f\t%.1f" $domain $opens $closes]
}
close $stream
