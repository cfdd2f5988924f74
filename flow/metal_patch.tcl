# Metal-only change, connections: spare pins move from their tie nets onto the changed logic's nets, and the
# changed register takes its new data net. No cell is added, removed, moved or resized.

source [file dirname [info script]]/settings.tcl
read_db $::env(METAL_START_ODB)

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
set changed [dict create]

set stream [open $::env(METAL_EDITS)]
set edits 0
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set verb [lindex $line 0]
    if {$verb eq "spare"} continue
    lassign $line verb inst_name pin from_name net_name
    if {$verb ne "connect" || $net_name eq ""} { error "unparsed edit: $line" }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "no instance $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "$inst_name has no pin $pin" }
    set current [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
    if {$current ne $from_name} { error "$inst_name/$pin is on $current, the edit expects $from_name" }
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict lappend changed [$old_net getName] lost
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        dict lappend changed $net_name new
    }
    $iterm connect $net
    dict lappend changed $net_name gained
    incr edits
}
close $stream
if {!$edits} { error "no edits in $::env(METAL_EDITS)" }
if {[llength [$block getInsts]] != $cells_before} { error "the cell count changed" }

# Every changed net keeps one driver; a net left with no load is an old data net, open at its driver's output.
# A net that only gained pins can keep its wire and be extended; any other is routed anew.
set stream [open $results/metal_nets.txt w]
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1} { error "net $name has $drivers drivers after the change" }
    set layers {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shape [odb::dbShape]
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {![$shape isVia]} { dict set layers [[$shape getTechLayer] getName] 1 }
        }
    }
    set kinds [lsort -unique [dict get $changed $name]]
    set kind [expr {"new" in $kinds ? "new" : ("lost" in $kinds ? "rerouted" : "extended")}]
    puts $stream [list $name $kind $loads [lsort [dict keys $layers]]]
}
close $stream
puts "Metal change: $edits pins moved, [dict size $changed] nets changed"
write_checkpoint_files metal_1_patch
