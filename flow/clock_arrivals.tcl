# Clock arrivals at a list of clock pins, at one corner, for the per-region clock report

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

# Cell libraries of the corner; the macros have one view for every corner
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
read_sdc $::env(SDC_FILE)

# Insertion and skew are judged at nominal delays, so the SDC's derates are taken off
unset_timing_derate
if {$::env(CLOCK_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}

# Parasitics
set parasitics $::env(CLOCK_PARASITICS)
switch -- [lindex $parasitics 0] {
    spef {
        read_spef [lindex $parasitics 1]
    }
    extract {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef [lindex $parasitics 1]
        read_spef [lindex $parasitics 1]
    }
    placement {
        source $platform_dir/setRC.tcl
        estimate_parasitics -placement
    }
    default {
        error "unknown parasitics source $parasitics"
    }
}

# Latest rising arrival at each pin, in ps. Names are read with split, which keeps the DEF's escapes.
set sinks [open $::env(CLOCK_SINKS)]
set stream [open $::env(CLOCK_ARRIVALS) w]
set reached 0
foreach line [split [read $sinks] "\n"] {
    if {$line eq ""} continue
    set name [lindex [split $line "\t"] 1]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        puts $stream "missing\t$name"
        continue
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        puts $stream "unreached\t$name"
        continue
    }
    puts $stream [format "arrival\t%s\t%.2f" $name [expr {[$path arrival] * 1e12}]]
    incr reached
}
close $sinks
close $stream
puts "clock arrivals at $corner: $reached pins"
