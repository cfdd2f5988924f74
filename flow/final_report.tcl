# Final timing, clock latency, area and routing figures from the extracted layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
read_corner_libraries
read_db $results/final.odb

# Functional mode as sign-off reads it: scan_en held by case analysis, clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
read_sdc $sdc_file
set_propagated_clock [all_clocks]

report_corner_slack $clock_corners $reports/final_slack.rpt
write_clock_regions [clock_region_table $clock_corners] $reports/final_clock_regions.rpt
report_design_area > $reports/final_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
with_output_to_variable setup_paths {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1
}
with_output_to_variable hold_paths {
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1
}
set stream [open $reports/final_timing.rpt w]
puts $stream $setup_paths
puts $stream $hold_paths
close $stream
