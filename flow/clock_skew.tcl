# Clock arrivals at every register of one mode and corner, with the SDC's derates and without them

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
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

read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_SPEF)

# Register and macro clock pins; a latch opens on the falling edge, every other sink on the rising one
set sinks {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {$master in $macro_masters} {
        foreach pin [get_pins -quiet -of_objects $inst -filter "name =~ *clk"] { lappend sinks [list $pin rise macro] }
    } elseif {[regexp {^(SDFH|DFF)} $master]} {
        lappend sinks [list [get_pins -of_objects $inst -filter "name == CLK"] rise register]
    } elseif {[string match DLL* $master]} {
        set pin [get_pins -of_objects $inst -filter "name == CLK"]
        lappend sinks [list $pin fall register] [list $pin rise latch_rise]
    }
}

# Latency of the edge at the pin, from the clock's own edge
proc arrival {pin edge side} {
    set clock [lindex [get_property $pin clocks] 0]
    if {$clock eq ""} { return "" }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge $side]
    if {$path eq "NULL" || $path eq ""} { return "" }
    set offset [lindex [$clock waveform] [expr {$edge eq "rise" ? 0 : 1}]]
    return [expr {([$path arrival] - $offset) * 1e12}]
}

# Early and late with the derates, then both again at nominal delays
set table {}
foreach sink $sinks {
    lassign $sink pin edge kind
    set clocks [get_property $pin clocks]
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : "none"}]
    dict set table [get_full_name $pin],$edge [list $kind $edge $clock [arrival $pin $edge min] [arrival $pin $edge max]]
}
unset_timing_derate
set stream [open $::env(CLOCK_SKEW_FILE) w]
puts $stream "pin\tkind\tedge\tclock\tearly\tlate\tnominal"
foreach sink $sinks {
    lassign $sink pin edge kind
    set name [get_full_name $pin]
    lassign [dict get $table $name,$edge] kind edge clock early late
    set nominal [arrival $pin $edge max]
    if {$early eq "" || $late eq "" || $nominal eq ""} {
        puts $stream "$name\t$kind\t$edge\tunreached\t\t\t"
        continue
    }
    puts $stream [format "%s\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" $name $kind $edge $clock $early $late $nominal]
}
close $stream
puts "clock skew arrivals: [llength $sinks] sinks at $corner"
