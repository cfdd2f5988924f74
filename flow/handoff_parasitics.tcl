# Parasitics of the final layout for the hand-off, one SPEF for each sign-off corner

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_libraries.tcl
set handoff $::env(HANDOFF_DIR)
require_file $results/final.odb
read_db $results/final.odb

# The platform has one set of extraction rules, so the three corners' files are the same
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
    write_spef $handoff/${design_top}_$corner.spef
}
