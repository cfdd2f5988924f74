# Clock tree: hand-built clk_core trunk and spine, gates at the branch ends, local trees below them

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_latency.tcl
read_corner_libraries
read_db $results/2_place.odb

# scan_en stays free in the layout flow from here on, so the shift paths get hold repair
set ::scan_en_free 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# Faster cells on the trunk where a layout names them
dict for {name master} $clock_trunk_masters {
    [$block findInst [string map {/ \\/} $name]] swapMaster [$db findMaster $master]
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
proc plain_name {object} { string map {\\ {}} [$object getName] }
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {/ \\/} $name]]
    if {$inst eq "NULL"} { error "no instance $name" }
    return $inst
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[plain_name $inst] has no input"
}
proc center {inst} {
    set box [$inst getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set spine_y [expr {$core_y0 + $clock_spine_offset}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
set branch_y [expr {($spine_y + $middle_y) / 2.0}]

# A point clear of every macro and its halo, moved sideways to the nearer free edge
proc clear_point {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $::macro_halo_x - 1.0}]
        set x1 [expr {[um [$box xMax]] + $::macro_halo_x + 1.0}]
        set y0 [expr {[um [$box yMin]] - $::macro_halo_y - 1.0}]
        set y1 [expr {[um [$box yMax]] + $::macro_halo_y + 1.0}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
        }
    }
    list [expr {min(max($x, $::core_x0 + 1.0), $::core_x1 - 1.0)}] $y
}

proc move_to {inst x y} {
    lassign [clear_point $x $y] x y
    set master [$inst getMaster]
    $inst setLocation [expr {[dbu $x] - [$master getWidth] / 2}] [expr {[dbu $y] - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# The buffer takes the name of its output net with a suffix, since a netlist can't give a cell and a net one name
proc new_buffer {master_name name x y input_net} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] ${name}_buffer]
    move_to $inst $x $y
    [$inst findITerm A] connect $input_net
    set net [odb::dbNet_create [ord::get_db_block] $name]
    [$inst findITerm Y] connect $net
    return $net
}

# Gates and their enable flops
set gates {pfb u_gate_pfb subband u_gate_subband transform u_gate_transform output u_gate_output}
set gate_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set source [[driver_of $clock_net] getInst]
    if {[string match ICG* [[$source getMaster] getName]] && ![string match u_gate_*/u_icg [plain_name $source]]} {
        set source [[driver_of [[$source findITerm CLK] getNet]] getInst]
    }
    dict for {region prefix} $gates {
        if {[plain_name $source] eq "$prefix/u_icg"} { dict lappend gate_flops $region $inst }
    }
}

# Each gate goes to its branch end above the centre of its flops, the subband gate onto the spine. The enable
# flop and the cells between it and the gate sit beside it.
set gate_places {}
set region_bounds [dict create pfb [list 0.0 $region_input_end] subband [list $region_input_end $region_subband_end] \
    transform [list $region_subband_end $region_transform_end] output [list $region_transform_end 1.0]]
dict for {region prefix} $gates {
    set xs [lmap inst [dict get $gate_flops $region] { lindex [center $inst] 0 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]

    # Where a layout sets an inset, a gate stays that far inside its region of the plan, also where the centre of
    # its flops lies across the edge
    if {$regional_gate_inset ne ""} {
        lassign [dict get $region_bounds $region] low high
        set x [expr {min(max($x, $core_x0 + $low * ($core_x1 - $core_x0) + $regional_gate_inset),
            $core_x0 + $high * ($core_x1 - $core_x0) - $regional_gate_inset)}]
    }
    set y [expr {$region eq "subband" ? $spine_y + 2.0 : $middle_y}]
    lassign [clear_point $x $y] x y
    dict set gate_places $region [list $x $y]
    set icg [find_inst $prefix/u_icg]
    move_to $icg $x $y
    set net [[$icg findITerm ENA] getNet]
    set offset 1.5
    while {1} {
        set source [[driver_of $net] getInst]
        move_to $source [expr {$x + $offset}] $y
        set offset [expr {$offset + 1.0}]
        if {[string match SDFH* [[$source getMaster] getName]]} {
            dict set enable_flop $region $source
            break
        }
        set net [[first_input $source] getNet]
    }
}

# Clock muxes at their pins
proc pin_center {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
lassign [pin_center clk_core] core_pin_x core_pin_y
move_to [find_inst u_clock_mux_core/u_mux] $core_pin_x [expr {$core_y0 + 2.0}]
move_to [find_inst u_clock_mux_core/u_select] [expr {$core_pin_x + 2.0}] [expr {$core_y0 + 2.0}]
lassign [pin_center clk_smp] smp_pin_x smp_pin_y
move_to [find_inst u_clock_mux_smp/u_mux] [expr {$core_x0 + 2.0}] $smp_pin_y
move_to [find_inst u_clock_mux_smp/u_select] [expr {$core_x0 + 2.0}] [expr {$smp_pin_y + 1.0}]
lassign [pin_center clk_ring] ring_pin_x ring_pin_y
move_to [find_inst u_clock_mux_ring/u_mux] $ring_pin_x [expr {$core_y1 - 2.0}]
move_to [find_inst u_clock_mux_ring/u_select] [expr {$ring_pin_x + 2.0}] [expr {$core_y1 - 2.0}]

# Macro clock pins come off before the build, so the tree builder does not balance them with the registers
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clocks [list $iterm [plain_name [[driver_of $net] getInst]]]
        $iterm disconnect
    }
}

# Trunk: the core mux feeds a buffer on the spine under the pin. The spine runs west to the subband gate and on
# to the polyphase branch, and east to the transform and output branches, each of which starts with a buffer on
# the spine and runs north to its gate.
set core_root [[[find_inst u_clock_mux_core/u_mux] findITerm Y] getNet]
set core_sinks {}
foreach iterm [$core_root getITerms] {
    if {[$iterm isOutputSignal]} continue
    lappend core_sinks $iterm
    $iterm disconnect
}
set x_of [dict map {region place} $gate_places { lindex $place 0 }]
set spine [new_buffer $clock_trunk_buffer clock_spine $core_pin_x $spine_y $core_root]
set spine_west [new_buffer $clock_trunk_buffer clock_spine_west [dict get $x_of subband] $spine_y $spine]
set pfb_branch [new_buffer $clock_trunk_buffer clock_branch_pfb [dict get $x_of pfb] $spine_y $spine_west]
set transform_branch [new_buffer $clock_trunk_buffer clock_branch_transform [dict get $x_of transform] \
    $spine_y $spine]
set output_branch [new_buffer $clock_trunk_buffer clock_branch_output [dict get $x_of output] $spine_y \
    $transform_branch]
set ungated_root [new_buffer $clock_trunk_buffer clock_ungated $core_pin_x [expr {$spine_y + 3.0}] $spine]
set trunk_nets [list $core_root $spine $spine_west $pfb_branch $transform_branch $output_branch]

# Taps: each gate and its enable flop hang on the trunk at the branch end, everything else on the ungated tree
set feeds [dict create pfb $pfb_branch subband $spine_west transform $transform_branch output $output_branch]
set taps {}
dict for {region prefix} $gates {
    set icg [find_inst $prefix/u_icg]
    set flop [dict get $enable_flop $region]
    dict set taps $region [list [dict get $feeds $region] [list [$icg findITerm CLK]]]
    dict set taps enable_$region [list [dict get $feeds $region] [list [$flop findITerm CLK]]]
}
set tap_cells {}
dict for {tap entry} $taps {
    lappend tap_cells [[lindex $entry 1 0] getInst]
}
set ungated_pins {}
foreach iterm $core_sinks {
    if {[$iterm getInst] in $tap_cells} continue
    lappend ungated_pins $iterm
}
dict for {tap entry} $taps {
    lassign $entry net pins
    foreach iterm $pins { $iterm connect $net }
}
foreach iterm $ungated_pins { $iterm connect $ungated_root }
dict set taps core [list $spine [list [[find_inst clock_ungated_buffer] findITerm A]]]

# Legal places for the moved and new cells, which then stay
detailed_placement
set trunk_cells [list u_clock_mux_core/u_mux u_clock_mux_smp/u_mux u_clock_mux_ring/u_mux clock_spine_buffer \
    clock_spine_west_buffer clock_branch_pfb_buffer clock_branch_transform_buffer clock_branch_output_buffer \
    clock_ungated_buffer]
dict for {region prefix} $gates {
    lappend trunk_cells $prefix/u_icg [plain_name [dict get $enable_flop $region]]
}
foreach name $trunk_cells {
    [find_inst $name] setPlacementStatus FIRM
}

# Double width and spacing on the trunk
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Local trees under the gates, the ungated tree and the two other clocks
set tree_nets [list $ungated_root]
dict for {region prefix} $gates {
    lappend tree_nets [[[find_inst $prefix/u_icg] findITerm GCLK] getNet]
}
lappend tree_nets [[[find_inst u_clock_mux_smp/u_mux] findITerm Y] getNet]
lappend tree_nets [[[find_inst u_clock_mux_ring/u_mux] findITerm Y] getNet]
set tree_nets [lmap net $tree_nets { $net getName }]
source [file dirname [info script]]/local_gates.tcl
split_local_gates
set ::cts_tool_options {}
source_hook cts
estimate_parasitics -placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_tree_buffers -root_buf $clock_trunk_buffer -apply_ndr none \
    {*}$::cts_tool_options

# Macro clock pins hang on branches of their own under each gate or mux: a buffer part of the way from the gate
# towards each group of macros of one kind, then one buffer beside each macro, because a macro clock pin loads like
# fifty register pins. Two buffers from the gate put the macros ahead of the registers, which pays for most of the
# macros' 50 ps of input hold: on the registers' leaves that hold took about 1,400 buffers. The macro inputs keep
# over 200 ps of setup slack. The nearer the branch buffer stands to the macros, the longer the gate's own wire,
# which delays the whole region, so it stands 40% of the way.
set macro_roots [dict create u_clock_mux_smp/u_mux [[[find_inst u_clock_mux_smp/u_mux] findITerm Y] getNet] \
    u_clock_mux_core/u_mux $ungated_root]
dict for {region prefix} $gates {
    dict set macro_roots $prefix/u_icg [[[find_inst $prefix/u_icg] findITerm GCLK] getNet]
}

# One buffer per macro and clock: the FIFO's write and read ports run on different clocks
set macro_pins [dict create]
foreach entry $macro_clocks {
    lassign $entry iterm source
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict lappend macro_pins [list $source [[[$iterm getInst] getMaster] getName]] \
        [list [[$iterm getInst] getName] $x $y $iterm]
}
set macro_buffers 0
set branches 0
set macro_branches {}
dict for {group pins} $macro_pins {
    set source [lindex $group 0]
    set root_net [dict get $macro_roots $source]
    lassign [center [[driver_of $root_net] getInst]] root_x root_y
    set x [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 1 }]] / [llength $pins]}]
    set y [expr {[tcl::mathop::+ {*}[lmap pin $pins { lindex $pin 2 }]] / [llength $pins]}]
    set x [expr {$root_x + $macro_branch_position * ($x - $root_x)}]
    set y [expr {$root_y + $macro_branch_position * ($y - $root_y)}]
    set branch_net [new_buffer $clock_trunk_buffer clock_macro_root_$branches $x $y $root_net]
    lappend macro_branches [list clock_macro_root_${branches}_buffer $source [lmap pin $pins { lindex $pin 3 }]]
    incr branches
    set nets [dict create]
    foreach pin $pins {
        lassign $pin macro x y iterm
        if {![dict exists $nets $macro]} {
            dict set nets $macro [new_buffer $clock_trunk_buffer clock_macro_$macro_buffers [expr {$x - 2.0}] $y \
                $branch_net]
            incr macro_buffers
        }
        $iterm connect [dict get $nets $macro]
    }
}
puts "Macro clocks: $macro_buffers buffers on $branches branches"
detailed_placement

# Balance the clk_core taps: the latest tree sets the aim, and the earlier ones get delay cells ahead of their tap
# pins, never enough to pass the aim. clk_smp and clk_ring are asynchronous to clk_core and need no balance in the
# functional mode.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_cells 0
set aim ""
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set regions [clock_region_pins]
    set means {}
    foreach region {pfb subband transform output core} {
        dict set means $region [mean [clock_latencies [dict get $regions $region] slow]]
    }
    foreach pin [dict get $regions enable] {
        set gate [lindex [regexp -inline {u_gate_(\w+)/} $pin] 1]
        dict set means enable_$gate [mean [clock_latencies [list $pin] slow]]
    }
    if {$aim eq ""} { set aim [tcl::mathfunc::max {*}[dict values $means]] }
    puts "Clock balance round $round, aim [format %.1f $aim]: [dict map {tap value} $means { format %.1f $value }]"
    set added 0
    dict for {tap value} $means {
        set count [expr {int(floor(($aim - $value) / $clock_balance_step))}]
        if {$count < 1} continue
        lassign [dict get $taps $tap] net pins
        lassign [center [[lindex $pins 0] getInst]] x y
        for {set k 0} {$k < $count} {incr k} {
            set delayed [new_buffer $clock_delay_buffer clock_delay_$delay_cells [expr {$x - 1.5 * ($k + 1)}] \
                [expr {$y - 1.0}] $net]
            foreach iterm $pins {
                $iterm disconnect
                $iterm connect $delayed
            }
            set net $delayed
            incr delay_cells
            incr added
        }
        dict set taps $tap [list $net $pins]
    }
    if {!$added} break
    detailed_placement
    estimate_parasitics -placement
}
puts "Clock balance: $delay_cells delay cells"

# Where a layout sets a skew aim, the clk_core macro branches follow the registers: delay cells ahead of each
# branch buffer until its pins are within the aim of the clock's latest register at the slow corner. The aim is
# read by the tree stage's estimates, which come out 12 to 22 ps short of the routed spread.
if {$macro_clock_skew_aim ne ""} {
    set sources {u_gate_pfb/u_icg u_gate_subband/u_icg u_gate_transform/u_icg u_gate_output/u_icg u_clock_mux_core/u_mux}
    set regions [clock_region_pins]
    set latest 0.0
    foreach region {pfb subband transform output core enable} {
        set latest [tcl::mathfunc::max $latest {*}[clock_latencies [dict get $regions $region] slow]]
    }
    set macro_delay_cells 0
    foreach branch $macro_branches {
        lassign $branch buffer_name source iterms
        if {$source ni $sources} continue
        set pins [lmap iterm $iterms { string cat [plain_name [$iterm getInst]] / [[$iterm getMTerm] getName] }]
        set earliest [tcl::mathfunc::min {*}[clock_latencies $pins slow]]
        set count [expr {int(ceil(($latest - $earliest - $macro_clock_skew_aim) / $clock_balance_step))}]
        puts "Macro branch $buffer_name: pins from [format %.1f $earliest] ps, registers to [format %.1f $latest] ps,\
            [expr {max($count, 0)}] delay cells"
        if {$count < 1} continue
        set buffer [find_inst $buffer_name]
        set input [$buffer findITerm A]
        set net [$input getNet]
        lassign [center $buffer] x y
        for {set k 0} {$k < $count} {incr k} {
            set net [new_buffer $clock_delay_buffer clock_macro_delay_$macro_delay_cells [expr {$x - 1.5 * ($k + 1)}] \
                [expr {$y - 1.0}] $net]
            incr macro_delay_cells
        }
        $input disconnect
        $input connect $net
    }
    detailed_placement
    estimate_parasitics -placement
}

# In shift all the trees hang on clk_scan and are timed together, so the sample and ring trees, which are far
# shorter than the core trees, get delay cells ahead of their muxes' scan inputs. The functional clocks don't pass
# them, so clk_smp keeps its short tree and the west inputs need no hold buffers against their pin-referred
# window. In shift the flops of both trees also take their inputs against the trees' mean arrival, so the
# sample tree stays about 60 ps and the ring tree about 25 ps ahead of the core trees at SS: one ring cell more
# left the ring inputs 1.6 ps of hold at FF.
proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    return 0
}
dict for {tree count} $scan_clock_delay_cells {
    set mux [find_inst u_clock_mux_$tree/u_mux]
    set scan_clock_pin ""
    foreach iterm [$mux getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [driver_of $net]
        set upstream [expr {$driver eq "NULL" ? "NULL" : [[$driver getInst] findITerm A]}]
        if {[reaches_port $net clk_scan] || ($upstream ne "NULL" && [reaches_port [$upstream getNet] clk_scan])} {
            set scan_clock_pin $iterm
        }
    }
    if {$scan_clock_pin eq ""} { error "no clk_scan input on the $tree clock mux" }
    set net [$scan_clock_pin getNet]
    lassign [center $mux] x y
    for {set k 0} {$k < $count} {incr k} {
        set net [new_buffer $clock_delay_buffer clock_scan_delay_${tree}_$k [expr {$x - 1.5 * ($k + 1)}] \
            [expr {$y - 1.0}] $net]
    }
    $scan_clock_pin disconnect
    $scan_clock_pin connect $net
}
detailed_placement

# Timing with the tree: port budgets from the new latencies, then setup and hold at both corners
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source_hook cts_repair
repair_design
repair_timing -setup -setup_margin $setup_margin
source_hook hold_repair
repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
write_clock_regions [clock_region_table $clock_corners] $reports/3_cts_clock_regions.rpt
report_corner_slack $clock_corners $reports/3_cts_slack.rpt
report_design_area > $reports/3_cts_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_cts_electrical.rpt
with_output_to_variable paths {
    report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 1
}
set stream [open $reports/3_cts_paths.rpt w]
puts $stream $paths
close $stream

global_connect
write_checkpoint_files 3_cts
