# Boundary constraints of one mode for a chip-level run, written from the sign-off SDC with its reasons

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_libraries.tcl
set handoff $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_SDC)
set corners {SS TT FF}
require_file $results/final.odb
require_file $mode_sdc
foreach corner $corners {
    require_file $handoff/${design_top}_$corner.spef
}

read_handoff_libraries $corners
read_db $results/final.odb
foreach corner $corners {
    read_spef -corner $corner $handoff/${design_top}_$corner.spef
}
set ::clock_tree_built 1

# Each command of the SDC is run as read_sdc would run it, and written out with the layout flow's branches
# and the reference pins of at_mean_arrival resolved. Port budgets count from the register whose clock arrival is
# nearest the mean at every corner, and the chip's own drivers take the place of set_driving_cell.
set references [dict create]
set output {}

proc plain_reference {words} {
    set text {}
    foreach {option value} $words {
        if {$option eq "-reference_pin"} { set value "\[get_pins {[get_full_name $value]}\]" }
        lappend text $option $value
    }
    join $text " "
}

# A warning here means a constraint that does not apply, so it stops the view
proc run_sdc {command} {
    with_output_to_variable report { set result [uplevel #0 $command] }
    if {$report ne ""} {
        puts -nonewline $report
        if {[regexp {\[(WARNING|ERROR)} $report]} { error "the SDC line does not apply cleanly: $command" }
    }
    return $result
}

proc write_commands {text} {
    global references output
    set comments {}
    set command {}
    foreach line [split $text \n] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string match #* $trimmed]} {
                lappend comments $trimmed
                continue
            }
        }
        append command $line \n
        if {![info complete $command]} continue
        set words [string trim $command]
        set command {}

        # A branch of the layout flow: its condition is taken as sign-off takes it, without the comment on it
        if {[regexp {^if\s} $words]} {
            if {[llength $words] ni {3 5} || ([llength $words] == 5 && [lindex $words 3] ne "else")} {
                error "unexpected if in the SDC: $words"
            }
            if {[lindex $comments 0] eq ""} { lappend output "" }
            set comments {}
            if {[run_sdc [list expr [lindex $words 1]]]} {
                write_commands [string trim [lindex $words 2]]
            } elseif {[llength $words] == 5} {
                write_commands [string trim [lindex $words 4]]
            }
            continue
        }

        foreach comment $comments { lappend output $comment }
        set comments {}
        if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $words -> name clock]} {
            set value [run_sdc [list at_mean_arrival $clock]]
            if {"-reference_pin" ni $value} { error "$clock has no propagated arrival at the registers" }
            uplevel #0 [list set $name $value]
            dict set references $name [plain_reference $value]
            continue
        }
        switch -glob -- $words {
            "source *" -
            "set_driving_cell *" {
                run_sdc $words
            }
            default {
                run_sdc $words
                dict for {name value} $references {
                    set words [string map [list "{*}\$$name" $value] $words]
                }
                if {[string first "{*}" $words] >= 0} { error "unresolved expansion in: $words" }
                lappend output $words
            }
        }
    }
    foreach comment $comments { lappend output $comment }
}

set stream [open $mode_sdc]
set text [read $stream]
close $stream
write_commands $text

# Blank lines between groups, as in the source
set lines [list "# Written by make handoff: $mode mode of $design_top, from $mode_sdc"]
foreach line $output {
    if {$line eq "" && [lindex $lines end] eq ""} continue
    lappend lines $line
}
set stream [open $handoff/${design_top}_$mode.sdc w]
puts $stream [string trimright [join $lines \n]]
close $stream
