# Repair and detailed placement of the stitched design

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/2_2_scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

source_hook detail_place

# A buffer at each input port that drives anything but a buffer, the clocks included, and at each output that
# a gate drives, so that every port meets a buffer
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || ![llength [$net getITerms]]} continue
    set bare 0
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        if {[$bterm getIoType] eq "INPUT" && ![string match BUF* $master_name]} { set bare 1 }
        if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master_name]} {
            set bare 1
        }
    }
    if {!$bare} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set cell [expr {[$bterm getName] in $clock_ports ? $clock_port_buffer_cell : $port_buffer_cell}]
    set buffer [insert_buffer -net [$net getName] -buffer_cell $cell -location $location \
        -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers]
    set_dont_touch $buffer
    incr port_buffers
}
puts "Port buffers: $port_buffers"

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
