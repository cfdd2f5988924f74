# Final netlist for the hand-off: one without the physical-only cells for timing and simulation, and one with
# every cell and its supply connections for physical checks

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_libraries.tcl
set handoff $::env(HANDOFF_DIR)
require_file $results/final.odb
read_db $results/final.odb

# Taps, fill and decap cells have no signal pins
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical $master }
}
if {![llength $physical]} { error "no physical-only cells in the final layout" }
puts "physical-only cells: $physical"

write_verilog -remove_cells $physical $handoff/$design_top.v
write_verilog -include_pwr_gnd $handoff/${design_top}_physical.v
