# Scan chains by location after global placement, with lockup latches between clock trees

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/2_1_global_place.odb

set block [ord::get_db_block]

proc plain_name {object} { string map {\\ {}} [$object getName] }

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master_name name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no cell $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Clock tree of each flop, from the cell that drives its clock pin
proc clock_tree_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "clock of [plain_name $inst] has no driver" }
        set source [$driver getInst]
        set source_name [plain_name $source]
        dict for {tree root} $::scan_clock_roots {
            if {$source_name eq $root} { return $tree }
        }
        # A local clock gate sits where a leaf buffer would
        set master_name [[$source getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$source findITerm CLK] getNet]
            continue
        }
        if {![string match BUF* $master_name]} {
            error "clock of [plain_name $inst] comes from $source_name, which is no known root"
        }
        set net [[$source findITerm A] getNet]
    }
    error "clock of [plain_name $inst] passes too many buffers"
}

# Shift enable: collect its pins and take out the buffers and inverter pairs that placement put on it
set scan_enable [[$block findBTerm scan_en] getNet]
set enable_pins {}
set old_enable_nets {}
set pending [list $scan_enable 0]
while {[llength $pending]} {
    lassign $pending net inverted
    set pending [lrange $pending 2 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master_name]} {
            set out [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$out ne "NULL"} {
                lappend pending $out [expr {$inverted ^ ![string match BUF* $master_name]}]
            }
        } elseif {$inverted} {
            error "scan_en reaches [plain_name $inst]/$pin inverted"
        } elseif {$pin eq "SE"} {
            lappend enable_pins $iterm
        } elseif {$pin eq "SI"} {
            $iterm disconnect
        } else {
            error "scan_en reaches [plain_name $inst]/$pin"
        }
    }
    if {$net ne $scan_enable} { lappend old_enable_nets $net }
}

# Flops by clock tree
set flops {}
dict for {tree root} $scan_clock_roots { dict set flops $tree {} }
set flop_count 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set tree_of($inst) [clock_tree_of $inst]
    dict lappend flops $tree_of($inst) $inst
    incr flop_count
}

# A synchronizer's first stage is followed in its chain by its own second stage, so no scan path leaves it for
# another flop and no chain ends on it. The wrappers name the stages meta and stable (pin_meta and pin_sync in
# the reset synchronizers).
set second_stage {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {![regsub {(^|/)meta\$} $name {\1stable$} partner_name] && ![regsub {pin_meta\$} $name {pin_sync$} partner_name]} {
        continue
    }
    set partner [$block findInst $partner_name]
    if {$partner eq "NULL"} {
        error "synchronizer stage [plain_name $inst] has no second stage [string map {\\ {}} $partner_name]"
    }
    dict set second_stage $inst $partner
}
puts "Scan stitch: [dict size $second_stage] synchronizers kept in stage order"
set stage_two [dict values $second_stage]

# Serpentine through each tree in stripes, from the end nearest the last flop of the tree before
proc serpentine {units stripe flip_y flip_x} {
    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set row [expr {int(floor(($flip_y ? -$y : $y) / double($stripe)))}]
        set along [expr {(($row % 2 == 0) != $flip_x) ? $x : -$x}]
        lappend keyed [list $row $along $unit]
    }
    lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }
}

set stripe [ord::microns_to_dbu $scan_stripe_height]
set order {}
set last_point {}
foreach tree $scan_tree_order {
    set units {}
    foreach inst [dict get $flops $tree] {
        if {$inst in $stage_two} continue
        set members [list $inst]
        if {[dict exists $second_stage $inst]} {
            set partner [dict get $second_stage $inst]
            if {$tree_of($partner) ne $tree} { error "synchronizer [plain_name $inst] spans two clock trees" }
            lappend members $partner
        }
        lappend units [list {*}[center $inst] $members]
    }
    set best {}
    foreach flip_y {0 1} {
        foreach flip_x {0 1} {
            set path [serpentine $units $stripe $flip_y $flip_x]
            set cost 0
            if {[llength $last_point]} {
                lassign [lindex $path 0] x y
                set cost [expr {abs($x - [lindex $last_point 0]) + abs($y - [lindex $last_point 1])}]
            }
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $path] }
        }
    }
    set path [lindex $best 1]
    lappend order {*}[lmap unit $path { lindex $unit 2 }]
    set last_point [lrange [lindex $path end] 0 1]
}

# Cut into chains of equal length; a synchronizer pair that would straddle a cut swaps with the next unit
set chain_count [llength [get_ports scan_in*]]
set base_length [expr {$flop_count / $chain_count}]
set longer [expr {$flop_count % $chain_count}]
set chains {}
set units $order
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set target [expr {$base_length + ($chain < $longer ? 1 : 0)}]
    set members {}
    while {[llength $members] < $target} {
        if {![llength $units]} { error "chain $chain runs out of flops" }
        set unit [lindex $units 0]
        if {[llength $members] + [llength $unit] > $target} {
            set swap [lsearch -exact -index 0 [lmap u $units { list [llength $u] }] 1]
            if {$swap < 0} { error "no single flop to close chain $chain" }
            set unit [lindex $units $swap]
            set units [lreplace $units $swap $swap]
        } else {
            set units [lrange $units 1 end]
        }
        lappend members {*}$unit
    }
    lappend chains $members
}
if {[llength $units]} { error "[llength $units] flops left over after the chains" }

# Stitch: SI from the flop before, through a lockup latch on the launching clock where the tree changes
set scan_mode [[$block findBTerm scan_mode] getNet]
set lockups 0
set summary {}
set listing {}
set chain 0
foreach members $chains {
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$in_net eq "NULL"} { error "scan_in\[$chain\] has no net" }
    set previous_net $in_net
    set previous ""
    set chain_lockups 0
    set position 0
    foreach inst $members {
        if {$previous ne "" && $tree_of($previous) ne $tree_of($inst)} {
            lassign [center $inst] x y
            set latch [new_cell $lockup_master "scan_lockup_$lockups" $x $y]
            [$latch findITerm D] connect $previous_net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set previous_net [odb::dbNet_create $block "scan_lockup_${lockups}_Q"]
            [$latch findITerm Q] connect $previous_net
            lappend listing [list $chain $position lockup [$latch getName] "$tree_of($previous)>$tree_of($inst)"]
            incr lockups
            incr chain_lockups
        }
        [$inst findITerm SI] connect $previous_net
        lappend listing [list $chain $position flop [plain_name $inst] $tree_of($inst)]
        set previous_net [output_net $inst QN]
        set previous $inst
        incr position
    }

    # scan_out follows the chain only in test mode, so it stays low in functional mode as before
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$out_bterm getNet]
    set old [driver_of $out_net]
    while {$old ne "NULL"} {
        set old_inst [$old getInst]
        set input [$old_inst findITerm A]
        set upstream [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        odb::dbInst_destroy $old_inst
        set old NULL
        if {$upstream ne "NULL" && [llength [$upstream getITerms]] == 1} {
            set old [driver_of $upstream]
            odb::dbNet_destroy $upstream
        }
    }
    set pin_box [[lindex [$out_bterm getBPins] 0] getBBox]
    set gate [new_cell $scan_out_gate_master "scan_out_gate_$chain" [$pin_box xMin] \
        [expr {[$pin_box yMin] - [ord::microns_to_dbu 4.0]}]]
    [$gate findITerm A] connect $previous_net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $out_net

    # SDFH shifts SI through to QN inverted, and lockups and the output gate keep the polarity
    set length [llength $members]
    lappend summary [list $chain $length $chain_lockups $length [expr {$length % 2}]]
    incr chain
}

# Shift enable tree: clusters of nearby pins, each level driven from the middle of its loads
proc split_pins {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap p $points { lindex $p 0 }]
    set ys [lmap p $points { lindex $p 1 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $limit] [split_pins [lrange $sorted $half end] $limit]
}

set points {}
foreach iterm $enable_pins {
    lassign [center [$iterm getInst]] x y
    lappend points [list $x $y $iterm]
}
set level 0
set buffers 0
while {[llength $points] > 1} {
    set limit [expr {$level == 0 ? $scan_enable_leaf_fanout : $scan_enable_fanout}]
    set master [expr {$level == 0 ? $scan_enable_leaf_buffer : $scan_enable_buffer}]
    set next {}
    foreach cluster [split_pins $points $limit] {
        set x [expr {[tcl::mathop::+ {*}[lmap p $cluster { lindex $p 0 }]] / [llength $cluster]}]
        set y [expr {[tcl::mathop::+ {*}[lmap p $cluster { lindex $p 1 }]] / [llength $cluster]}]
        set buffer [new_cell $master "scan_enable_buffer_$buffers" $x $y]
        set net [odb::dbNet_create $block "scan_enable_net_$buffers"]
        [$buffer findITerm Y] connect $net
        foreach point $cluster {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
        incr buffers
    }
    set points $next
    incr level
    if {[llength $points] <= $scan_enable_fanout} break
}
foreach point $points {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $scan_enable
}
foreach net $old_enable_nets {
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
puts "Scan enable: [llength $enable_pins] pins under $buffers buffers in $level levels"

# Chain table for the shift simulation
set stream [open $results/scan_chains.txt w]
puts $stream "# Scan chains of $design_top, written by flow/scan_stitch.tcl"
puts $stream "# Each flop shifts SI to QN inverted, so a chain inverts once a flop."
puts $stream "# chain scan_in scan_out flops lockups inversions inverted"
foreach row $summary {
    lassign $row chain length chain_lockups inversions odd
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] %d %d %d %s" $chain $chain $chain $length \
        $chain_lockups $inversions [expr {$odd ? "yes" : "no"}]]
}
puts $stream "# chain position kind instance clock_tree (position 0 is next to scan_in)"
foreach row $listing {
    puts $stream [join $row " "]
}
close $stream

set lengths [lmap row $summary { lindex $row 1 }]
puts "Scan stitch: $flop_count flops in $chain_count chains of $lengths, $lockups lockup latches"
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "chains differ by more than one flop"
}

source_hook scan_stitch
write_checkpoint_files 2_2_scan_stitch
