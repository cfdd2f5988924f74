# Functional ECO, logic: copy the changed and new registers' cones into release 1.0's routed database

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $::env(ECO_START_ODB)

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {object} { string map {\\ {}} [$object getName] }

# Names as the database stores them, with the hierarchy and bus characters escaped
proc stored_name {name} { string map {/ \\/ [ \\[ ] \\]} $name }

proc register_base {name} { regsub {\$_[A-Z0-9_]+_$} $name {} }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Every net whose pins change is routed again
set ::touched [dict create]
proc attach {iterm net} {
    $iterm connect $net
    dict set ::touched [$net getName] 1
}
proc detach {iterm} {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
    $iterm disconnect
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Registers, macros and gates of the release by the name that synthesis gave them
set by_base [dict create]
foreach inst [$block getInsts] {
    dict set by_base [register_base [plain_name $inst]] $inst
}

# Scan chains of the release, with each flop's clock tree
set chain_rows {}
set chain_summary {}
set tree_of [dict create]
set stream [open $::env(ECO_START_CHAINS)]
while {[gets $stream line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[lindex $line 0] eq "chain"} {
        lappend chain_summary $line
        continue
    }
    lappend chain_rows $line
    if {[lindex $line 2] eq "flop"} { dict set tree_of [lindex $line 3] [lindex $line 4] }
}
close $stream

set tree_by_root [dict create]
dict for {tree root} $scan_clock_roots { dict set tree_by_root $root $tree }

set edits {}
set stream [open $::env(ECO_EDITS)]
while {[gets $stream line] >= 0} {
    if {![string match "#*" $line]} { lappend edits $line }
}
close $stream

proc anchor_point {names} {
    set xs {}
    set ys {}
    foreach name $names {
        if {![dict exists $::by_base $name]} continue
        set inst [dict get $::by_base $name]
        if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED}} continue
        lassign [center $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { return {} }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc place_at {inst point} {
    lassign $point x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# New registers: scan flops on an existing leaf net of their own tree, next to the nearest flop there
set new_registers {}
set neighbour [dict create]
foreach edit $edits {
    if {[lindex $edit 0] ne "register"} continue
    lassign $edit - name master_name root
    if {![dict exists $tree_by_root $root]} { error "new register $name is clocked from $root, no known tree" }
    set tree [dict get $tree_by_root $root]
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create $block $master [stored_name $name]]
    dict set by_base [register_base $name] $inst
    lappend new_registers $inst
    dict set new_tree $inst $tree
}
foreach edit $edits {
    if {[lindex $edit 0] ne "near_register"} continue
    lassign $edit - base anchors
    set inst [dict get $by_base $base]
    set point [anchor_point $anchors]
    if {![llength $point]} { error "new register $base has no placed neighbour" }
    set tree [dict get $new_tree $inst]
    set best {}
    dict for {flop flop_tree} $tree_of {
        if {$flop_tree ne $tree || [regexp {(meta|pin_meta)\$} $flop]} continue
        set candidate [$block findInst $flop]
        if {$candidate eq "NULL"} { error "chain flop $flop is not in the database" }
        lassign [center $candidate] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {![llength $best] || $distance < [lindex $best 0]} { set best [list $distance $candidate $flop] }
    }
    if {![llength $best]} { error "no flop on tree $tree for $base" }
    lassign $best distance next_to next_name
    dict set neighbour $inst $next_name
    attach [$inst findITerm CLK] [[$next_to findITerm CLK] getNet]
    attach [$inst findITerm SE] [[$next_to findITerm SE] getNet]
    place_at $inst [center $next_to]
    dict set by_base $base $inst
    puts "ECO: [plain_name $inst] on tree $tree, clock net [[[$inst findITerm CLK] getNet] getName], next to $next_name"
}

# Cone cells; an inverter or buffer whose input already drives the same kind of cell reuses it
proc output_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "eco_net_[string map {\\ {} / _ [ _ ] _ $ _} [$inst getName]]_$pin"]
        attach $iterm $net
    }
    return $net
}

proc leaf_net {target} {
    switch [lindex $target 0] {
        net {
            set net [[ord::get_db_block] findNet [lindex $target 1]]
            if {$net eq "NULL"} { set net [odb::dbNet_create [ord::get_db_block] [lindex $target 1]] }
            return $net
        }
        pin {
            lassign $target - base pin
            if {![dict exists $::by_base $base]} { error "no $base in the database" }
            return [output_net_of [dict get $::by_base $base] $pin]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm [lindex $target 1]]
            if {$bterm eq "NULL"} { error "no port [lindex $target 1]" }
            set net [$bterm getNet]
            # A buffered input is taken after its port buffer, which stays the port's only load
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "unknown target $target"
}

set cell_masters [dict create]
set cell_pins [dict create]
set cell_near [dict create]
foreach edit $edits {
    switch [lindex $edit 0] {
        cell { dict set cell_masters [lindex $edit 1] [lindex $edit 2] }
        connect { dict lappend cell_pins [lindex $edit 1] [lrange $edit 2 end] }
        near { dict set cell_near [lindex $edit 1] [lindex $edit 2] }
    }
}

set added {}
set reused 0
set alias [dict create]
dict for {name master_name} $cell_masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set pins [dict get $cell_pins $name]
    if {[regexp {^(INV|BUF)x} $master_name -> kind] && [llength $pins] == 2} {
        set input {}
        set output {}
        foreach pin $pins {
            if {[lindex $pin 0] eq "A"} { set input [lindex $pin 1] } else { set output [lindex $pin 1] }
        }
        if {[lindex $input 0] ne "net"} {
            set source [leaf_net $input]
            set twin NULL
            foreach iterm [$source getITerms] {
                set other [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "A" && [string match ${kind}x* [[$other getMaster] getName]]} {
                    set twin $other
                    break
                }
            }
            if {$twin ne "NULL"} {
                dict set alias [lindex $output 1] [output_net_of $twin Y]
                incr reused
                continue
            }
        }
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    dict set by_base $name $inst
}
foreach inst $added {
    set name [$inst getName]
    foreach pin [dict get $cell_pins $name] {
        lassign $pin pin_name target
        if {[lindex $target 0] eq "net" && [dict exists $alias [lindex $target 1]]} {
            set net [dict get $alias [lindex $target 1]]
        } else {
            set net [leaf_net $target]
        }
        attach [$inst findITerm $pin_name] $net
    }
}
foreach inst $added {
    set point [anchor_point [dict get $cell_near [$inst getName]]]
    if {![llength $point]} { error "cell [$inst getName] has no placed neighbour" }
    place_at $inst $point
}
puts "ECO: [llength $added] cells added in the cones, $reused inverters or buffers reused"

# Data pins to the new cones; what drove them before is swept below if nothing else reads it
set old_nets {}
foreach edit $edits {
    if {[lindex $edit 0] ne "data"} continue
    lassign $edit - base target
    set inst [dict get $by_base $base]
    if {[lindex $target 0] eq "net" && [dict exists $alias [lindex $target 1]]} {
        set net [dict get $alias [lindex $target 1]]
    } else {
        set net [leaf_net $target]
    }
    set old [detach [$inst findITerm D]]
    if {$old ne "NULL"} { lappend old_nets $old }
    attach [$inst findITerm D] $net
}

# Scan: each new flop goes into its neighbour's chain right after it
set rows {}
foreach row $chain_rows {
    lappend rows $row
    lassign $row chain position kind instance tree
    if {$kind ne "flop"} continue
    foreach inst $new_registers {
        if {[dict get $neighbour $inst] ne $instance} continue
        lappend rows [list $chain x flop [plain_name $inst] [dict get $new_tree $inst]]
    }
}
set stitched 0
for {set index 0} {$index < [llength $rows]} {incr index} {
    lassign [lindex $rows $index] chain position kind instance tree
    if {$position ne "x"} continue
    set flop [$block findInst $instance]
    set before [$block findInst [lindex $rows [expr {$index - 1}] 3]]
    attach [$flop findITerm SI] [output_net_of $before QN]
    incr stitched

    # The element after it takes the new flop's output, unless that is another new flop, which is done next
    set after_row [lindex $rows [expr {$index + 1}]]
    if {[lindex $after_row 1] eq "x"} continue
    if {[llength $after_row] && [lindex $after_row 0] == $chain} {
        set after [$block findInst [lindex $after_row 3]]
        set pin [expr {[lindex $after_row 2] eq "lockup" ? "D" : "SI"}]
    } else {
        set after [$block findInst "scan_out_gate_$chain"]
        set pin A
    }
    set old [detach [$after findITerm $pin]]
    attach [$after findITerm $pin] [output_net_of $flop QN]
    if {$old ne "NULL"} { lappend old_nets $old }
}

# Sweep: gates left with no load go, and so do their inputs in turn
set removed {}
set pending [lmap net $old_nets { $net getName }]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver [driver_of $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL")}]
    if {$loads > 0} continue
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL|ICG|fake)} $master_name]} continue
        foreach iterm [$inst getITerms] {
            set input_net [$iterm getNet]
            if {$input_net ne "NULL" && [$iterm isInputSignal] && $input_net ne $net} {
                dict set ::touched [$input_net getName] 1
                lappend pending [$input_net getName]
            }
        }
        lappend removed [list [plain_name $inst] $master_name]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "ECO: [llength $new_registers] new registers stitched ($stitched), [llength $removed] dead gates removed"

# Records: the chain table, and what was added and removed
set stream [open $results/scan_chains.txt w]
puts $stream "# Scan chains of $design_top after the ECO, written by flow/eco_patch.tcl from the release's table"
puts $stream "# Each flop shifts SI to QN inverted, so a chain inverts once a flop."
puts $stream "# chain scan_in scan_out flops lockups inversions inverted"
set listing {}
set counts [dict create]
set numbered {}
set last_chain -1
foreach row $rows {
    lassign $row chain position kind instance tree
    if {$chain != $last_chain} { set next 0; set last_chain $chain }
    # A lockup takes the number of the flop after it, as in the stitching table
    lappend numbered [list $chain $next $kind $instance $tree]
    dict incr counts "$chain $kind"
    if {$kind eq "flop"} { incr next }
}
foreach line $chain_summary {
    set chain [lindex $line 1]
    set flops [dict get $counts "$chain flop"]
    set lockups [expr {[dict exists $counts "$chain lockup"] ? [dict get $counts "$chain lockup"] : 0}]
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %d %d %s" $chain $chain $chain $flops $lockups \
        $flops [expr {$flops % 2 ? "yes" : "no"}]]
}
puts $stream "# chain position kind instance clock_tree (position 0 is next to scan_in)"
foreach row $numbered {
    puts $stream [join $row " "]
}
close $stream

set stream [open $results/eco_cells.txt w]
puts $stream "# Cells of the ECO, written by flow/eco_patch.tcl: added or removed, instance, cell"
foreach inst [concat $new_registers $added] {
    puts $stream "added [plain_name $inst] [[$inst getMaster] getName]"
}
foreach item $removed {
    puts $stream "removed [join $item { }]"
}
close $stream

set stream [open $results/eco_nets.txt w]
puts $stream "# Nets whose pins the ECO changed, written by flow/eco_patch.tcl"
foreach name [lsort [dict keys $::touched]] {
    if {[$block findNet $name] ne "NULL"} { puts $stream $name }
}
close $stream

global_connect
write_checkpoint_files eco_1_patch
