# Scan swap: every DFFHQN becomes the SDFH of the same drive and Vt

source [file dirname [info script]]/settings.tcl
read_libraries
read_db $results/1_1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en drives no net"
}

# SDFH has only QN, like DFFHQN, so the data polarity stays as synthesized. Until the chains are stitched, SI
# shares the scan_en net, which both modes hold constant.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach term {D CLK QN} {
        dict set nets $term [[$inst findITerm $term] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {term net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_enable
    incr swapped
}

# Gates that synthesis inferred come with SE tied low. On scan_en they open in shift, so every flop shifts.
set opened 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set enable_pin [$inst findITerm SE]
    if {[$enable_pin getNet] eq $scan_enable} continue
    $enable_pin disconnect
    $enable_pin connect $scan_enable
    incr opened
}
puts "Scan swap: $opened local clock gates opened by scan_en"

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} { incr left }
}
puts "Scan swap: $swapped flops swapped, $left plain flops left"
if {$left > 0} {
    error "plain flops left after the scan swap"
}

source_hook scan_swap
write_checkpoint_files 1_2_scan
