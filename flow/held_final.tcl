# The layout with the routed nets spliced in, read anew from its DEF, and checked by the router

source [file dirname [info script]]/settings.tcl
read_libraries
read_def $::env(HELD_SPLICED_DEF)

set block [ord::get_db_block]
set stream [open $::env(HELD_ROUTE_NETS)]
set checked 0
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || ![llength $line]} continue
    set net [$block findNet [lindex $line 0]]
    if {$net eq "NULL"} { error "no net [lindex $line 0]" }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { error "net [$net getName] has $pins pins and no wire" }
    incr checked
}
close $stream
puts "Held routing: $checked routed nets in the final layout"

write_db $results/final.odb
write_def $results/final.def
detailed_route -check_only -output_drc $reports/final_drc.rpt
