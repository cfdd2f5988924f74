# Netlist of a placed or routed DEF for the simulations of the checks

set platform_dir $::env(PLATFORM_DIR)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap cells have no signal pins
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical $master }
}
puts "left out of the netlist: $physical"

if {[llength $physical]} {
    write_verilog -remove_cells $physical $::env(NETLIST_FILE)
} else {
    write_verilog $::env(NETLIST_FILE)
}
