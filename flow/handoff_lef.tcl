# Abstract of the block for chip integration: outline, site, edge pins, supply straps and obstructions

source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/handoff_libraries.tcl
set handoff $::env(HANDOFF_DIR)
set pin_order_file $::env(PIN_ORDER_FILE)
set abstract $handoff/$design_top.lef
require_file $results/final.odb
require_file $pin_order_file
read_handoff_libraries SS
read_db $results/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc um {dbu} { ord::dbu_to_microns $dbu }

# Signal pins from the pin order: layer, edge and centre of each
set stream [open $pin_order_file]
set pin_order {}
foreach line [split [read $stream] \n] {
    if {$line eq "" || [string match #* $line] || [string match edge,* $line]} continue
    lassign [split $line ,] edge index port layer x y
    dict set pin_order $port [list $edge $layer $x $y]
}
close $stream

# The chip grid joins the block on the M8 and M9 straps. The power grid made pins of the M9 straps only, so
# the M8 straps are added to the supply pins here, in memory only.
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no supply pin $name" }
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [[$block findNet $name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M8"} continue
            odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
            incr straps
        }
    }
    if {!$straps} { error "no M8 straps on $name" }
    $bpin setPlacementStatus FIRM
}

# Clock pins
# The abstract writes each pin's use from its port, and the layout keeps every port as a signal. A chip-level
# tree builder starts its trees only from clock pins, so the ports that either mode's constraints define clocks
# on are set to clock here, in memory only. Reading the second mode's constraints over the first gives warnings
# on the port delays it replaces, which the abstract does not use.
set clock_ports {}
foreach mode_sdc $::env(HANDOFF_MODE_SDCS) {
    require_file $mode_sdc
    read_sdc $mode_sdc
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_property $source is_port]} { lappend clock_ports [get_name $source] }
        }
    }
}
set clock_ports [lsort -unique $clock_ports]
if {![llength $clock_ports]} { error "no clock on a port in $::env(HANDOFF_MODE_SDCS)" }
foreach port $clock_ports {
    [$block findBTerm $port] setSigType CLOCK
}

# Every layer in use is closed over the whole block, so integration routes nothing across it
write_abstract_lef -bloat_occupied_layers $abstract.new

# Our first line and the site, and no obstruction on M8 and M9, where the block has supply straps alone
set stream [open $abstract.new]
set text [read $stream]
close $stream
file delete $abstract.new
set text [regsub {^#[^\n]*\n} $text "# Written by make handoff: abstract of $design_top from the final layout\n"]
set text [regsub {(\n  SIZE [^\n]*\n)} $text "\\1  SITE $site_name ;\n"]
set text [regsub -all {\n    LAYER M[89] ;(\n     RECT [^\n]*)+} $text ""]

# Supply pins after the signal pins, whatever order the database holds its ports in, so that a layout read back
# from DEF writes the same abstract
foreach supply {VDD VSS} {
    if {[regexp "\n  PIN $supply\n.*?\n  END $supply\n" $text block]} {
        set text [string map [list $block "\n"] $text]
        set last [string last "\n  END " $text]
        set after [expr {[string first "\n" $text [expr {$last + 1}]] + 1}]
        set text [string range $text 0 [expr {$after - 1}]][string range $block 1 end][string range $text $after end]
    }
}
set stream [open $abstract w]
puts -nonewline $stream $text
close $stream

# The abstract read back: outline, site, pins and obstructions as integration will see them
read_lef $abstract
set master [[ord::get_db] findMaster $design_top]
if {$master eq "NULL"} { error "$abstract has no macro $design_top" }
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} { error "abstract size differs from the die" }
if {[$master getSite] eq "NULL" || [[$master getSite] getName] ne $site_name} { error "abstract has no site $site_name" }

set faults {}
set signals 0
foreach mterm [$master getMTerms] {
    set port [$mterm getName]
    set layers {}
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes $box
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        if {$layers ne {M8 M9}} { lappend faults "$port on $layers, not on M8 and M9" }
        continue
    }
    incr signals
    set use [expr {$port in $clock_ports ? "CLOCK" : "SIGNAL"}]
    if {[$mterm getSigType] ne $use} { lappend faults "$port has use [$mterm getSigType], not $use" }
    if {![dict exists $pin_order $port]} { lappend faults "$port is not in the pin order"; continue }
    lassign [dict get $pin_order $port] edge layer x y
    if {[llength $boxes] != 1 || $layers ne $layer} { lappend faults "$port on $layers, pin order gives $layer"; continue }
    set box [lindex $boxes 0]
    set centre_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set centre_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {abs($centre_x - $x) > 0.0015 || abs($centre_y - $y) > 0.0015} {
        lappend faults "$port at ($centre_x, $centre_y), pin order gives ($x, $y)"
    }
    set on_edge [dict create west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == [$die dx]}] \
        south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == [$die dy]}]]
    if {![dict get $on_edge $edge]} { lappend faults "$port is not on the $edge edge" }
}
if {$signals != [dict size $pin_order]} { lappend faults "$signals signal pins, the pin order has [dict size $pin_order]" }

set closed {}
foreach obstruction [$master getObstructions] {
    set layer [[$obstruction getTechLayer] getName]
    if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 && [$obstruction xMax] >= [$die dx] \
            && [$obstruction yMax] >= [$die dy]} {
        lappend closed $layer
    }
    if {$layer in {M8 M9}} { lappend faults "obstruction on $layer" }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {$layer ni $closed} { lappend faults "$layer is not closed over the block" }
}

if {[llength $faults]} {
    file delete $abstract
    error "abstract faults:\n[join $faults \n]"
}
puts "Abstract: $signals signal pins as the pin order gives, [llength $clock_ports] of them clocks, supply on M8 and M9, M1 to M7 closed"
