# Clock latency by region at the register clock pins, and slack by corner

# Region of a flop: the gate or clock mux that its clock comes from, through the tree's buffers
proc clock_region_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    set hops 0
    while {$net ne "NULL" && $hops < 40} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set source_name [string map {\\ {}} [$source getName]]
        dict for {region root} $::scan_clock_roots {
            if {$source_name eq $root} { return $region }
        }
        set input [$source findITerm A]
        if {$input eq "NULL"} { set input [$source findITerm CLK] }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
        incr hops
    }
    return ""
}

# Clock pins of the flops by region; the enable flops of the gates form a region of their own
proc clock_region_pins {} {
    set regions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        # An unused spare flop (spare_*) has its clock pin on its group's tie net, so it belongs to no region
        set clock_net [[$inst findITerm CLK] getNet]
        if {[string match spare_* [$inst getName]] && $clock_net ne "NULL" && [string match spare_* [$clock_net getName]]} {
            continue
        }
        set region [clock_region_of $inst]
        if {$region eq ""} { error "clock of [$inst getName] comes from no known root" }
        if {[regexp {^u_gate_\w+/enable_q} [string map {\\ {}} [$inst getName]]]} { set region enable }
        dict lappend regions $region [string map {\\ {}} [$inst getName]]/CLK
    }
    return $regions
}

# Rising-edge latency at each pin and corner, midway between early and late as the port budgets count it
proc clock_latencies {pins corner} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
        if {[regexp {\((\w+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
            lappend found [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Insertion and skew at each corner: {corner {region {count min mean max}}}
proc clock_region_table {corners} {
    set regions [clock_region_pins]
    set table {}
    foreach corner $corners {
        dict for {region pins} $regions {
            set times [clock_latencies $pins $corner]
            if {[llength $times] != [llength $pins]} {
                error "$region: [expr {[llength $pins] - [llength $times]}] clock pins have no rising arrival at $corner"
            }
            dict set table $corner $region [list [llength $times] [tcl::mathfunc::min {*}$times] [mean $times] \
                [tcl::mathfunc::max {*}$times]]
        }
    }
    return $table
}

proc write_clock_regions {table file} {
    set stream [open $file w]
    puts $stream "# Clock latency by region (ps) at the register clock pins, derates of the SDC included"
    puts $stream [format "%-6s %-10s %6s %8s %8s %8s %8s" corner region flops min mean max skew]
    dict for {corner regions} $table {
        set core_min 1e9
        set core_max -1e9
        dict for {region row} $regions {
            lassign $row count low average high
            puts $stream [format "%-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f" $corner $region $count $low $average \
                $high [expr {$high - $low}]]
            if {$region ni {smp ring}} {
                set core_min [expr {min($core_min, $low)}]
                set core_max [expr {max($core_max, $high)}]
            }
        }
        puts $stream [format "%-6s %-10s %6s %8.1f %8s %8.1f %8.1f" $corner clk_core all $core_min - $core_max \
            [expr {$core_max - $core_min}]]
    }
    close $stream
}

# Worst setup and hold slack at each corner, and the total negative slack over both
proc report_corner_slack {corners file} {
    set stream [open $file w]
    foreach corner $corners {
        foreach {side name} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side -scenes $corner -group_path_count 1 -format slack_only -digits 1
            }
            puts $stream "$corner $name: [string trim $text]"
        }
    }
    with_output_to_variable text { report_tns -max -digits 1 }
    puts $stream "setup [string trim $text]"
    with_output_to_variable text { report_tns -min -digits 1 }
    puts $stream "hold [string trim $text]"
    close $stream
}
