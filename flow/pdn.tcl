# Power grid: M1/M2 rails, M5/M6 straps over cells and macros, light M7, wide M8/M9 for power only

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/1_3_pins.odb

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 12.5 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 break the cut spacing of the deck: V6 and V7 cuts need 46 nm between them
# and V8 arrays must stay on 114 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 supply pins join M5 straps at a fine pitch over them, since a register file is only 8.4 um
# wide and the core straps alone gave it two vias per rail and the worst drop of the die
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo [list $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Every supply pin on its net, and each net in one piece
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
set stream [open $reports/1_floorplan_supply.rpt w]
puts $stream "unconnected supply pins: $unconnected"
close $stream
check_power_grid -net VDD -error_file $reports/1_floorplan_VDD_grid.rpt
check_power_grid -net VSS -error_file $reports/1_floorplan_VSS_grid.rpt

source_hook pdn
write_checkpoint_files 1_floorplan
