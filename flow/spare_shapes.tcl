# Spare cells: cells, trunk and the M1, V1 and M2 shapes of a routed database, for the site query

source [file dirname [info script]]/settings.tcl
read_db $::env(SPARE_START_ODB)

set block [ord::get_db_block]
set query_layers {M1 V1 M2}
set stream [open $::env(SPARE_SHAPES_FILE) w]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    puts $stream [list inst [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$inst getOrient] [$master getType]]
}

proc put_box {stream kind layer box net} {
    puts $stream [list $kind $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net]
}

# Routed wires and the layer boxes of their vias
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]
    set kind [expr {[$net getNonDefaultRule] ne "NULL" ? "trunk" : "wire"}]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set origin_x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
            set origin_y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
            foreach via_box [$via getBoxes] {
                set layer [[$via_box getTechLayer] getName]
                if {$kind eq "wire" && $layer ni $query_layers} continue
                puts $stream [list $kind $layer [expr {[$via_box xMin] + $origin_x}] \
                    [expr {[$via_box yMin] + $origin_y}] [expr {[$via_box xMax] + $origin_x}] \
                    [expr {[$via_box yMax] + $origin_y}] $name]
            }
        } else {
            set layer [[$shape getTechLayer] getName]
            if {$kind eq "wire" && $layer ni $query_layers} continue
            puts $stream [list $kind $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name]
        }
    }
}

# Supply shapes on the query layers, via boxes included
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                set center_x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
                set center_y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                set via_bbox [$via getBBox]
                set origin_x [expr {[$sbox xMin] - [$via_bbox xMin]}]
                set origin_y [expr {[$sbox yMin] - [$via_bbox yMin]}]
                foreach via_box [$via getBoxes] {
                    set layer [[$via_box getTechLayer] getName]
                    if {$layer ni $query_layers} continue
                    puts $stream [list supply $layer [expr {[$via_box xMin] + $origin_x}] \
                        [expr {[$via_box yMin] + $origin_y}] [expr {[$via_box xMax] + $origin_x}] \
                        [expr {[$via_box yMax] + $origin_y}] $name]
                }
            } else {
                set layer [[$sbox getTechLayer] getName]
                if {$layer in $query_layers} {
                    put_box $stream supply $layer $sbox $name
                }
            }
        }
    }
}
close $stream
puts "Spare shapes written to $::env(SPARE_SHAPES_FILE)"
