# Standard-cell leakage of a layout at the slow corner, from the router's power report

source [file dirname [info script]]/settings.tcl
read_libraries
read_def $::env(LEAKAGE_DEF)
read_sdc $sdc_file

# Leakage needs no activity or parasitics; the macros' typical views are left out of the figure
with_output_to_variable text { report_power -digits 6 }
puts $text
set cells 0.0
set macros 0.0
foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+(\S+)} $line -> group leakage]} {
        set cells [expr {$cells + $leakage}]
    }
    if {[regexp {^Macro\s+\S+\s+\S+\s+(\S+)} $line -> leakage]} { set macros $leakage }
    if {[regexp {^Total\s+\S+\s+\S+\s+(\S+)} $line -> total]} { set total_leakage $total }
}
if {![info exists total_leakage]} { error "no total in the power report" }
puts [format "FIGURE cell_leakage_ss_mw %.4f" [expr {$cells * 1000.0}]]
puts [format "FIGURE macro_leakage_ss_mw %.4f" [expr {$macros * 1000.0}]]
