# Routing: global route with repair, detailed route, fill

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
read_corner_libraries
read_db $results/3_cts.odb

# scan_en stays free, as in the tree stage, so the shift paths keep their hold repair
set ::scan_en_free 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source_hook route

# Global route; an overflow stops the stage here
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
dict for {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
file delete -force $reports/4_global_route_congestion.rpt
global_route -congestion_report_file $reports/4_global_route_congestion.rpt -congestion_iterations 100 -verbose
check_overflow $reports/4_global_route_congestion.rpt
estimate_parasitics -global_routing
puts "Global route: setup [worst_slack max] ps, hold [worst_slack min] ps"

# Repair on the global routes, then route the changed nets again
repair_design
repair_timing -setup -setup_margin $setup_margin
source_hook hold_repair
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
check_placement -verbose
file delete -force $reports/4_global_route_congestion.rpt
global_route -congestion_report_file $reports/4_global_route_congestion.rpt -congestion_iterations 100 -verbose
check_overflow $reports/4_global_route_congestion.rpt
estimate_parasitics -global_routing
set setup_slack [worst_slack max]
set hold_slack [worst_slack min]
puts "Global route after repair: setup $setup_slack ps, hold $hold_slack ps"
report_corner_slack $clock_corners $reports/4_global_route_slack.rpt
write_clock_regions [clock_region_table $clock_corners] $reports/4_global_route_clock_regions.rpt
global_connect
write_checkpoint_files 4_1_global_route

# Detailed routing starts only when timing is nearly met
if {$setup_slack < -$route_slack_limit || $hold_slack < -$route_slack_limit} {
    error "timing at global route (setup $setup_slack ps, hold $hold_slack ps) is too far off for detailed routing"
}
detailed_route -output_drc $reports/4_route_drc.rpt -droute_time_limit $route_time_limit -verbose 1

# Fill every gap in the rows; the fill cells carry only the rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out before any extraction
write_checkpoint_files 4_route

detailed_route -check_only -output_drc $reports/4_route_drc_final.rpt
