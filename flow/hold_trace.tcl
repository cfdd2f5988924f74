# Hold buffers of the final layout by the path that each one delays, and the stage that added it

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
read_corner_libraries

# Hold buffer names at each stage's checkpoint, to tell which stage added a buffer
set stages {2_place 3_cts 4_1_global_route final}
set first_seen [dict create]
foreach stage $stages {
    set file $results/$stage.def
    if {![file exists $file]} { error "missing $file" }
    set stream [open $file]
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*-\s+(hold\d+)\s} $line -> name] && ![dict exists $first_seen $name]} {
            dict set first_seen $name $stage
        }
    }
    close $stream
}

read_db $results/final.odb
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

proc plain {name} { string map {\\ {}} $name }

# Region of a register pin's clock, or the macro or port that it belongs to
proc place_of {pin_name} {
    if {[string first / $pin_name] < 0} {
        regsub {\[\d+\]$} $pin_name {} port
        return "port $port"
    }
    set inst [[ord::get_db_block] findInst [string map {/ \\/} [file dirname $pin_name]]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst [file dirname $pin_name]]
    }
    if {$inst eq "NULL"} { error "no instance for $pin_name" }
    set master [$inst getMaster]
    if {[$master isBlock]} { return [$master getName] }
    if {[string match DLL* [$master getName]]} { return lockup }
    if {[string match SDFH* [$master getName]]} {
        set region [clock_region_of $inst]
        if {$region eq ""} { error "no clock region for $pin_name" }
        return $region
    }
    return logic
}

# Class of a hold path: what it ends on, and for registers where it starts
proc path_class {start end} {
    set capture [place_of $end]
    set pin [regsub {\[\d+\]$} [file tail $end] {}]
    set launch [place_of $start]
    if {[string match fake* $capture]} { return "macro input $capture $pin" }
    if {[string match port* $launch]} { return "input [lindex $launch 1] to $capture $pin" }
    if {$capture eq "lockup"} { return "lockup latch D" }
    if {$pin eq "SI"} {
        if {$launch eq $capture} { return "scan SI within $capture" }
        return "scan SI $launch to $capture"
    }
    return "$pin $launch to $capture"
}

# Each buffer counts for the worst hold path through it
set classes [dict create]
set count 0
foreach inst [get_cells hold*] {
    set name [get_full_name $inst]
    set paths [find_timing_paths -path_delay min -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $paths]} { error "no hold path through $name" }
    set path [lindex $paths 0]
    set class [path_class [plain [get_full_name [get_property $path startpoint]]] \
        [plain [get_full_name [get_property $path endpoint]]]]
    if {![dict exists $first_seen $name]} { error "$name is in no stage's checkpoint" }
    dict incr classes [list $class [dict get $first_seen $name]]
    incr count
}

set file $reports/hold_trace.rpt
set stream [open $file w]
puts $stream "# Hold buffers in final.odb by the worst hold path through each, and the stage that added it"
puts $stream [format "%-56s %7s %7s %7s %7s %7s" class place tree route eco total]
set totals [dict create]
foreach class [lsort -unique [lmap key [dict keys $classes] { lindex $key 0 }]] {
    set row [lmap stage $stages {
        expr {[dict exists $classes [list $class $stage]] ? [dict get $classes [list $class $stage]] : 0}
    }]
    foreach stage $stages value $row { dict incr totals $stage $value }
    puts $stream [format "%-56s %7d %7d %7d %7d %7d" [string range $class 0 55] {*}$row [tcl::mathop::+ {*}$row]]
}
set row [lmap stage $stages { expr {[dict exists $totals $stage] ? [dict get $totals $stage] : 0} }]
puts $stream [format "%-56s %7d %7d %7d %7d %7d" all {*}$row $count]
close $stream
puts "Hold trace: $count buffers, report in $file"
