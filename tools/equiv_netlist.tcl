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
