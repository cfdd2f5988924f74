# Untimed endpoints and inputs of a finished layout, listed as placement lists them

source [file dirname [info script]]/settings.tcl
read_libraries
set layout $::env(UNTIMED_LAYOUT)
if {[string match *.def $layout]} {
    read_def $layout
} else {
    read_db $layout
}
read_sdc $sdc_file

check_setup -verbose > $reports/2_check_setup.rpt

# Same rule as at placement: only what no path times at all counts as untimed
set stream [open $reports/2_untimed.rpt w]
set setup_report [open $reports/2_check_setup.rpt]
set listed [split [read $setup_report] "\n"]
close $setup_report
set section ""
foreach line $listed {
    if {[string match "Warning: *unconstrained endpoints*" $line]} { set section endpoint; continue }
    if {[string match "Warning: *missing set_input_delay*" $line]} { set section input; continue }
    if {![string match "  *" $line]} { set section ""; continue }
    set name [string trim $line]
    if {$section eq "endpoint"} {
        with_output_to_variable paths {report_checks -to [get_pins $name] -format end}
        if {[string match "*No paths*" $paths]} { puts $stream "untimed endpoint $name" }
    } elseif {$section eq "input"} {
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        with_output_to_variable paths {report_checks -from [get_ports $name] -format end}
        if {[string match "*No paths*" $paths]} { puts $stream "untimed input $name" }
    }
}
close $stream
