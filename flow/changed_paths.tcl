# Paths through a change: setup at the slow corner and hold at the fast corner into and out of each changed
# register, and through each spare that the change takes

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
read_corner_libraries
read_db $results/final.odb

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set stream [open $::env(CHANGED_PATHS_REPORT) w]
foreach register $::env(CHANGED_REGISTERS) {
    set pins [get_pins -quiet "$register*/D"]
    if {![llength $pins]} { error "no data pin of $register" }
    foreach {corner side name} {slow max setup fast min hold} {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $corner -to $pins -format full_clock_expanded -digits 1
        }
        if {![regexp {([-\d.]+)\s+slack} $text -> slack]} { error "no $name path to $register at $corner" }
        puts "Changed path: $name at $corner into $register, slack $slack ps"
        puts $stream $text
    }
}
foreach spare $::env(CHANGED_SPARES) {
    foreach {corner side name} {slow max setup fast min hold} {
        with_output_to_variable text {
            report_checks -path_delay $side -scenes $corner -through [get_pins $spare/*] -format full_clock_expanded \
                -digits 1
        }
        if {![regexp {([-\d.]+)\s+slack} $text -> slack]} { error "no $name path through $spare at $corner" }
        puts "Changed path: $name at $corner through $spare, slack $slack ps"
        puts $stream $text
    }
}
close $stream
