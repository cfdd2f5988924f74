# Functional ECO, routing: route the changed nets, repair only what the change leaves, fill

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
source [file dirname [info script]]/eco_settings.tcl
read_corner_libraries
read_db $results/eco_2_place.odb

set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source_hook eco

set block [ord::get_db_block]

proc destroy_wires {names} {
    foreach name $names {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc route_changed {names tag} {
    global reports route_time_limit
    destroy_wires $names
    file delete -force $reports/eco_${tag}_congestion.rpt
    global_route -end_incremental -congestion_report_file $reports/eco_${tag}_congestion.rpt
    check_overflow $reports/eco_${tag}_congestion.rpt
    detailed_route -output_drc $reports/eco_${tag}_drc.rpt -droute_time_limit $route_time_limit -verbose 1
}

# First the changed nets as the patch left them
set changed_nets {}
set stream [open $results/eco_nets.txt]
while {[gets $stream line] >= 0} {
    if {![string match "#*" $line]} { lappend changed_nets $line }
}
close $stream
set_global_routing_layer_adjustment $signal_layers $eco_routing_adjustment
global_route -start_incremental
route_changed $changed_nets patch
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "ECO routed: setup [worst_slack max] ps, hold [worst_slack min] ps"
report_corner_slack $clock_corners $reports/eco_3_patch_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_3_patch_electrical.rpt
write_checkpoint_files eco_3_route

# Repair what the change leaves: slew, load and fanout of the new nets, then setup where it misses and hold
# under its margin. Release 1.0's cells are not touched, so none of them is resized or moved.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set new_cells {}
set stream [open $results/eco_cells.txt]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "added"} { lappend new_cells [lindex $line 1] }
}
close $stream
set_dont_touch [get_cells *]
unset_dont_touch [get_cells $new_cells]
global_route -start_incremental
repair_design
set routed_setup [worst_slack max]
if {$routed_setup < 0} {
    repair_timing -setup
} else {
    puts "ECO: setup $routed_setup ps, no miss to repair"
}
set routed_hold [worst_slack min]
if {$routed_hold < $hold_margin} {
    source_hook hold_repair
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
} else {
    puts "ECO: hold $routed_hold ps meets the $hold_margin ps margin, so nothing is repaired"
}
unset_dont_touch [get_cells *]

set repaired {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lappend repaired $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
puts "ECO repair: [llength $repaired] cells added or resized, [dict size $touched] nets to route again"

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repaired} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
route_changed [dict keys $touched] repair

# Fill again, and write the final layout
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/final.odb
write_def $results/final.def

detailed_route -check_only -output_drc $reports/eco_drc_final.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "After the ECO: setup [worst_slack max] ps, hold [worst_slack min] ps"
