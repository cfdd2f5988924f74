# Placement: timing-driven global placement, repair, detailed placement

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

# Repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# Timing at the slow corner, derates from the SDC
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# The 20 worst setup paths over all groups
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 20 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1
}
set starts [regexp -all -indices -inline {Startpoint:} $paths]
set stream [open $reports/2_place_paths.rpt w]
if {[llength $starts] > 20} {
    puts $stream [string range $paths 0 [expr {[lindex $starts 20 0] - 1}]]
} else {
    puts $stream $paths
}
close $stream

report_worst_slack -max -digits 1 > $reports/2_place_slack.rpt
report_tns -digits 1 >> $reports/2_place_slack.rpt
report_design_area
report_design_area > $reports/2_place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/2_place_electrical.rpt

# Supplies of the cells that repair added
global_connect
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
set stream [open $reports/2_place_supply.rpt w]
puts $stream "unconnected supply pins: $unconnected"
close $stream

# Macro positions for the legality check
set core [$block getCoreArea]
set stream [open $reports/2_place_macros.rpt w]
puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax] dbu_per_um [$block getDbUnitsPerMicron]"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $stream [format "macro %s %s %s %s %d %d %d %d" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $stream

write_checkpoint_files 2_place

# Congestion after placement
global_route -congestion_report_file $reports/2_place_congestion.rpt -allow_congestion -verbose
