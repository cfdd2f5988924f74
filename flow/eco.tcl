# Hold ECO on the routed design: repair on extracted parasitics, place and route only what changed

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
read_corner_libraries
read_db $results/4_route.odb

# The same timing view as the routing stage, now with extracted wires
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
source_hook eco

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "Routed: setup [worst_slack max] ps, hold [worst_slack min] ps"
report_corner_slack $clock_corners $reports/5_eco_before_slack.rpt

# Vt recovery of the low-power layout, then the tree measured again
if {[info exists ::env(VT_SWAP_MARGIN)]} {
    source [file dirname [info script]]/vt_swap.tcl
    write_clock_regions [clock_region_table $clock_corners] $reports/5_vt_swap_clock_regions.rpt
}

# Repair hold; the global routes stay, so only the new and changed nets are routed again
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# Only an endpoint under the margin is repaired. With none, the repair would still pad paths that meet it, which
# took over 300 buffers for no endpoint.
set routed_hold [worst_slack min]
if {$routed_hold < $hold_margin} {
    source_hook hold_repair
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
} else {
    puts "ECO: hold $routed_hold ps meets the $hold_margin ps margin, so nothing is repaired"
}

set changed {}
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    lappend changed $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
puts "ECO: [llength $changed] cells added or resized, [dict size $touched] nets to route again"

# Unchanged cells are locked, so that legalization moves only the new and resized ones
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
file delete -force $reports/5_eco_congestion.rpt
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
check_overflow $reports/5_eco_congestion.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Fill again, and write the final layout
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $results/final.odb
write_def $results/final.def

detailed_route -check_only -output_drc $reports/5_eco_drc_final.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
puts "After the ECO: setup [worst_slack max] ps, hold [worst_slack min] ps"
