# Local clock gates at the leaf level, for the tree stage
#
# A gate that synthesis inferred drives all the flops of its group, which can spread over 160 um, and the tree
# builder would put a leaf buffer ahead of it. Before the build each gate is copied once per cluster of nearby
# flops, at the cluster's centre. After the build each copy moves up to the net that feeds its leaf buffer, so
# it stands in for that buffer and adds no stage; a leaf buffer left with no loads goes. Release 1.0 has no
# inferred gates, and nothing changes there.

set regional_gates [lmap {region prefix} $gates { string cat $prefix /u_icg }]

proc local_gate_list {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        if {[plain_name $inst] in $::regional_gates} continue
        lappend found $inst
    }
    return $found
}

# Halve a list of {iterm x y} across its wider side until each part is small and narrow enough
proc split_cluster {points} {
    set xs [lmap point $points { lindex $point 1 }]
    set ys [lmap point $points { lindex $point 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $points] <= $::local_gate_cluster_size && $width + $height <= $::local_gate_cluster_span} {
        return [list $points]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_cluster [lrange $sorted 0 $half-1]] [split_cluster [lrange $sorted $half end]]
}

# Before the build: a copy of each gate per cluster of its flops, in the leaf gate cell
proc split_local_gates {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::local_gate_master]
    set gates [local_gate_list]
    set copies 0
    foreach gate $gates {
        set gate_name [$gate getName]
        set gated_net [[$gate findITerm GCLK] getNet]
        set points {}
        foreach iterm [$gated_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [center [$iterm getInst]] x y
            lappend points [list $iterm $x $y]
        }
        set index 0
        foreach cluster [split_cluster $points] {
            if {$index == 0} {
                set copy $gate
                $copy swapMaster $master
            } else {
                set copy [odb::dbInst_create $block $master ${gate_name}_$index]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block [$gated_net getName]_$index]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach point $cluster {
                    set iterm [lindex $point 0]
                    $iterm disconnect
                    $iterm connect $net
                }
                incr copies
            }
            set xs [lmap point $cluster { lindex $point 1 }]
            set ys [lmap point $cluster { lindex $point 2 }]
            move_to $copy [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            incr index
        }
    }
    puts "Local gates: [llength $gates] inferred, $copies copies added for clusters of their flops"
    detailed_placement
}

# After the build: each copy takes the place of the leaf buffer ahead of it
proc lift_local_gates {} {
    set lifted 0
    set removed 0
    set kept 0
    foreach gate [local_gate_list] {
        set clock_iterm [$gate findITerm CLK]
        set clock_net [$clock_iterm getNet]
        set leaf [[driver_of $clock_net] getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || [$leaf getPlacementStatus] eq "FIRM"} {
            incr kept
            continue
        }
        $clock_iterm disconnect
        $clock_iterm connect [[$leaf findITerm A] getNet]
        incr lifted
        set loads 0
        foreach iterm [$clock_net getITerms] {
            if {![$iterm isOutputSignal]} { incr loads }
        }
        if {$loads == 0} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $clock_net
            incr removed
        }
    }
    puts "Local gates: $lifted copies lifted above their leaf buffers, $removed leaf buffers replaced, $kept left\
        below a cell of the trunk"
    detailed_placement
}
