# Routing of the listed nets alone, in a scratch copy where every other net is held: its wires become
# obstructions and the net is marked special, so the router can neither move nor reroute it. The listed nets'
# old wires go, and they are routed anew within the given layers. flow/held_final.tcl takes their wires back
# into the real database.

source [file dirname [info script]]/settings.tcl
read_db $::env(HELD_ROUTE_START)

set block [ord::get_db_block]
set routed_nets [dict create]
set stream [open $::env(HELD_ROUTE_NETS)]
while {[gets $stream line] >= 0} {
    if {![string match "#*" $line] && [llength $line]} { dict set routed_nets [lindex $line 0] [lindex $line 1] }
}
close $stream

# A listed net that only gained pins may keep its old wire, for the router to extend to them
set keep_wires [expr {[info exists ::env(HELD_ROUTE_KEEP_WIRES)] && $::env(HELD_ROUTE_KEEP_WIRES)}]
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $routed_nets [$net getName]]} {
        if {$wire ne "NULL" && !($keep_wires && [dict get $routed_nets [$net getName]] eq "extended")} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
                set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
                foreach box [$via getBoxes] {
                    odb::dbObstruction_create $block [$box getTechLayer] [expr {[$box xMin] + $origin_x}] \
                        [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] \
                        [expr {[$box yMax] + $origin_y}]
                    incr shapes
                }
            } else {
                odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax]
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    if {![$net isSpecial]} {
        $net setSpecial
        incr held
    }
}
puts "Held routing: $held nets held, $shapes shapes as obstructions, [dict size $routed_nets] nets to route"

lassign [split $::env(HELD_ROUTE_LAYERS) -] bottom_layer top_layer
set_routing_layers -signal $::env(HELD_ROUTE_LAYERS)
file delete -force $reports/held_route_congestion.rpt
global_route -congestion_report_file $reports/held_route_congestion.rpt -verbose
check_overflow $reports/held_route_congestion.rpt
detailed_route -output_drc $reports/held_route_drc.rpt -droute_time_limit $route_time_limit -no_timing \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1

set routed 0
foreach name [dict keys $routed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name" }
    if {[$net getWire] ne "NULL"} { incr routed }
}
puts "Held routing: $routed nets routed"
write_def $::env(HELD_ROUTE_DEF)
