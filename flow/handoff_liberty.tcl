# Timing model of the block for one mode at one corner, from the extracted final layout

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_libraries.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set spef $handoff/${design_top}_$corner.spef
set boundary_sdc $handoff/${design_top}_$mode.sdc
set model $handoff/${design_top}_${mode}_$corner.lib
require_file $results/final.odb
require_file $spef
require_file $boundary_sdc

# One corner a run: with several loaded, the fast model takes the slow corner's clock-to-output delays.
read_handoff_libraries [list $corner]
read_db $results/final.odb
read_spef $spef

# The boundary SDC has no set_driving_cell, which would otherwise add the clock port's driver to every arc
read_sdc $boundary_sdc
set_propagated_clock [all_clocks]

set library ${design_top}_${mode}_$corner
write_timing_model -corner $corner -library_name $library -cell_name $design_top $model.new

# The writer's first line names the tool, and ours names the target
set stream [open $model.new]
set text [read $stream]
close $stream
file delete $model.new
set text [regsub {^/\*[^\n]*\*/\n} $text ""]
set stream [open $model w]
puts -nonewline $stream "/* Written by make handoff: $design_top in the $mode mode at $corner, from the extracted final layout */\n$text"
close $stream
