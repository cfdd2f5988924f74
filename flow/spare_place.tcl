# Spare cells, placement: fill out where a spare goes, the spares and their tie cells on the queried sites, fill
# back in the gaps, tie nets connected but not routed

source [file dirname [info script]]/settings.tcl
read_db $::env(SPARE_START_ODB)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_orient {N R0 FS MX}

# Spare cells from the plan
set spares {}
set stream [open $::env(SPARE_PLACEMENTS)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line]} continue
    lappend spares $line
}
close $stream
if {![llength $spares]} { error "no spare cells in $::env(SPARE_PLACEMENTS)" }

# Fill cells under a spare site go out
set boxes {}
foreach spare $spares {
    lassign $spare group region name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    lappend boxes [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
}
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    set box [$inst getBBox]
    foreach spare_box $boxes {
        lassign $spare_box x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr removed
            break
        }
    }
}
puts "Spare cells: $removed fill cells taken out"

# Spares and tie cells, each input on its group's tie net
foreach spare $spares {
    lassign $spare group region name master_name x y orient tie
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [dict get $row_orient $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $tie]
        $net setSigType SIGNAL
    }
    if {[string match "TIE*" $master_name]} {
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $net }
        }
    } else {
        foreach pin [lrange $spare 8 end] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} { error "$name has no pin $pin" }
            $iterm connect $net
        }
    }
}

# Every tie net has its driver and at least one load
set tie_nets 0
foreach net [$block getNets] {
    if {![string match spare_* [$net getName]]} continue
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    if {$drivers != 1 || $loads == 0} { error "tie net [$net getName]: $drivers drivers, $loads loads" }
    incr tie_nets
}
puts "Spare cells: [llength $spares] placed, $tie_nets tie nets"

filler_placement $fill_cells
global_connect
check_placement -verbose
set stream [open $results/spare_nets.txt w]
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} { puts $stream [$net getName] }
}
close $stream
write_checkpoint_files spare_1_place
