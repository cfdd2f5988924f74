# Layout netlist for the equivalence check, without the scan outputs where EQUIV_SCAN_OUT names them

read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# The reference leaves the chain ends out, because the RTL ties them low
if {$::env(EQUIV_SCAN_OUT) ne ""} {
    foreach bterm [$block getBTerms] {
        if {[string match $::env(EQUIV_SCAN_OUT)* [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}

# Unused spare cells (spare_*) drive nothing and hold only their group's tie nets, so they are left out: the
# checker would find no partner for a spare flop. A spare input on no net, or a tied spare that drives a load,
# stops the proof.
set unused {}
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
    set tied 1
    set drives 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { set drives 1 }
        } elseif {$net eq "NULL"} {
            error "spare [$inst getName] has its input [[$iterm getMTerm] getName] open"
        } elseif {![string match spare_* [$net getName]]} {
            set tied 0
        }
    }
    if {$tied && $drives} { error "spare [$inst getName] is tied but drives a load" }
    if {$tied} { lappend unused $inst }
}
foreach inst $unused {
    odb::dbInst_destroy $inst
}
set ties 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { set loads [expr {[llength [$net getITerms]] - 1}] }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
        incr ties
    }
}
foreach net [$block getNets] {
    if {[string match spare_* [$net getName]] && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "left out of the netlist: [llength $unused] unused spare cells and $ties of their tie cells"

# Taps and fillers have no signal pins and no Liberty view
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0 && [lsearch -exact $physical [$master getName]] < 0} {
        lappend physical [$master getName]
    }
}
puts "left out of the netlist: $physical"

if {[llength $physical]} {
    write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)
} else {
    write_verilog $::env(EQUIV_NETLIST)
}
