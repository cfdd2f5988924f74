# Functional ECO, placement: legalize the new cells with every other cell locked where it stands

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/eco_1_patch.odb

set block [ord::get_db_block]

# Fill comes out for now and goes back after routing
remove_fillers

set added {}
set stream [open $results/eco_cells.txt]
while {[gets $stream line] >= 0} {
    if {[lindex $line 0] ne "added"} continue
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} { error "added cell [lindex $line 1] is not in the database" }
    lappend added $inst
}
close $stream

# Start positions, to count what legalization moves
set start [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getLocation]
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
set distances {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict get $start $name] ne [$inst getLocation]} {
        if {$inst ni $added} { incr moved }
        lassign [dict get $start $name] x0 y0
        lassign [$inst getLocation] x1 y1
        lappend distances [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    }
}
set longest [expr {[llength $distances] ? [tcl::mathfunc::max {*}$distances] : 0}]
puts [format "ECO placement: %d new cells legalized, %d other cells moved, longest move %.1f um" \
    [llength $added] $moved $longest]
if {$moved} { error "legalization moved $moved locked cells" }

global_connect
write_checkpoint_files eco_2_place
