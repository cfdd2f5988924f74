# Global placement, timing driven, ahead of the scan stitch

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/1_floorplan.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Constraints as read
check_setup -verbose > $reports/2_check_setup.rpt

# check_setup also lists the synchronizer inputs that only a set_max_delay bounds, and inputs that drive nothing
# until the chains are stitched. Only what no path times at all counts as untimed.
set stream [open $reports/2_untimed.rpt w]
set listed [split [read [set setup_report [open $reports/2_check_setup.rpt]]] "\n"]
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
        set net [[ord::get_db_block] findBTerm $name]
        set net [$net getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
        with_output_to_variable paths {report_checks -from [get_ports $name] -format end}
        if {[string match "*No paths*" $paths]} { puts $stream "untimed input $name" }
    }
}
close $stream
report_design_area

source_hook place

# Global placement
global_placement -timing_driven -density $place_density
write_checkpoint_files 2_1_global_place
