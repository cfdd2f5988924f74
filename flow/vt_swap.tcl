# Vt recovery on the routed design, sourced by the ECO stage where VT_SWAP_MARGIN is set
#
# Data-path cells go one Vt up (SLVT to LVT, LVT to RVT) where setup at the slow corner keeps the margin. The
# footprints are equal, so no wire moves. Every cell of the clock network stays as built, because the tree has
# only a few ps of skew room. Flops stay too: their clock pins load the tree's leaves, and a swap moved the
# arrivals enough to change the slack of paths with no swapped cell on them.

set vt_swap_margin $::env(VT_SWAP_MARGIN)
set vt_swap_rounds 4

# Cells that drive a clock pin, or a net that leads to one, found by walking back from every sink
proc clock_network_cells {} {
    set cells [dict create]
    set pending {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getName] in {clk wclk rclk} && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            continue
        }
        foreach pin {CLK} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pending [$iterm getNet] }
        }
    }
    set seen [dict create]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $cells $inst]} continue
            set master_name [[$inst getMaster] getName]
            # A flop that drives a net toward a clock pin is a clock source, such as a regional gate's enable flop
            dict set cells $inst 1
            if {[string match SDF* $master_name] || [string match DFF* $master_name]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
            }
        }
    }
    return $cells
}

proc higher_vt_master {master_name} {
    if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} { return ${stem}L }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} { return ${stem}R }
    return ""
}

proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap_master {inst master_name} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
}

set clock_cells [clock_network_cells]
set vt_db [ord::get_db]
set hold_before [worst_slack min]
set setup_before [worst_slack max]
puts "Vt swap: [dict size $clock_cells] clock network cells kept, setup $setup_before ps, hold $hold_before ps"

# A path already under the margin only keeps its slack
set vt_swap_floor [expr {min($vt_swap_margin, $setup_before)}]

# Rounds from the cells with the most slack down, each undone on the paths that fall under the margin
set swapped [dict create]
foreach threshold [list [expr {$vt_swap_margin + 150}] [expr {$vt_swap_margin + 80}] [expr {$vt_swap_margin + 40}] \
        [expr {$vt_swap_margin + 20}]] {
    set round {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $clock_cells $inst] || [[$inst getMaster] isBlock]} continue
        set master_name [[$inst getMaster] getName]
        if {[regexp {^(ICG|DLL|DHL|SDF|DFF|TAP|FILL|DECAP|TIE)} $master_name]} continue
        set higher [higher_vt_master $master_name]
        if {$higher eq "" || [$vt_db findMaster $higher] eq "NULL"} continue
        if {[output_slack $inst] < $threshold} continue
        lappend round [list $inst $master_name]
    }
    foreach entry $round {
        lassign $entry inst master_name
        swap_master $inst [higher_vt_master $master_name]
    }
    set undone 0
    while {[worst_slack max] < $vt_swap_floor} {
        set round_cells [dict create]
        foreach entry $round { dict set round_cells [string map {\\ {}} [[lindex $entry 0] getName]] $entry }
        set reverted 0
        foreach path_end [find_timing_paths -path_delay max -slack_max $vt_swap_floor -group_path_count 2000 \
                -endpoint_path_count 1] {
            # The cells on the path, and the side loads of its nets, whose pins load its drivers
            set names {}
            foreach pin [[$path_end path] pins] {
                lappend names [file dirname [get_full_name $pin]]
                foreach net [get_nets -quiet -of_objects $pin] {
                    foreach load [get_pins -quiet -of_objects $net] {
                        lappend names [file dirname [get_full_name $load]]
                    }
                }
            }
            foreach inst_name $names {
                if {![dict exists $round_cells $inst_name]} continue
                lassign [dict get $round_cells $inst_name] inst master_name
                swap_master $inst $master_name
                dict unset round_cells $inst_name
                incr reverted
            }
        }
        set round [dict values $round_cells]
        incr undone $reverted

        # No swap of the round lies on the paths under the margin, yet they fell with it, so the round is undone
        # whole. Only a fall that outlives that is an error.
        if {$reverted == 0} {
            if {[llength $round] == 0} {
                error "Vt swap: setup [worst_slack max] ps under the margin and no swap left to undo"
            }
            foreach entry $round {
                swap_master [lindex $entry 0] [lindex $entry 1]
            }
            incr undone [llength $round]
            set round {}
        }
    }
    foreach entry $round { dict set swapped [lindex $entry 0] 1 }
    puts "Vt swap above [format %.0f $threshold] ps: [llength $round] cells kept, $undone undone,\
        setup [worst_slack max] ps, hold [worst_slack min] ps"
}

# Slower data cells should only help hold at FF, but a swap also changes the load on its driver
set hold_after [worst_slack min]
if {$hold_after < $hold_before} {
    error "Vt swap: hold fell from $hold_before to $hold_after ps"
}
puts "Vt swap: [dict size $swapped] cells one Vt up, setup [worst_slack max] ps, hold $hold_after ps\
    (was $hold_before)"
set stream [open $reports/5_vt_swap_cells.txt w]
foreach inst [dict keys $swapped] {
    puts $stream "[string map {\\ {}} [$inst getName]] [[$inst getMaster] getName]"
}
close $stream
