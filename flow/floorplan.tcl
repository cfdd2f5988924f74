# Floorplan: the frozen outline, macros by query, rows and taps

source [file dirname [info script]]/settings.tcl
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $design_top
read_sdc $sdc_file

set block [ord::get_db_block]
set db [ord::get_db]

# Cell area after the scan swap, where each DFFHQN becomes the SDFH of the same drive
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Core of the frozen outline, in whole rows and sites
set rows [expr {int(round($core_height / $row_height))}]
set sites [expr {int(round($core_width / $site_width))}]
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of rows and sites"
}
puts [format "Floorplan: cell area %.1f um2, core %.2f x %.2f um (%d rows of %d sites), utilization %.1f%%" \
    $cell_area $core_width $core_height $rows $sites \
    [expr {100.0 * ($cell_area + $macro_area_um2) / ($core_width * $core_height)}]]

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Macro positions snap to the site grid in x and to the M4 pin pitch in y
proc snap {value pitch} { expr {floor($value / $pitch + 1e-9) * $pitch} }
proc region_x {fraction} { expr {$::core_x0 + $fraction * $::core_width} }

proc find_macro {master_name instance_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        # Flat names keep the hierarchy with escaped dividers
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [string match $instance_pattern $name]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $instance_pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc put_macro {inst x y orientation} {
    set x [snap $x $::site_width]
    set y [snap $y $::macro_grid_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Subband buffer: four macros in a row on the north edge, each with a logic column at its west pins
set subband_x0 [region_x $region_input_end]
set subband_x1 [region_x $region_subband_end]
set subband_macros {}
foreach k {0 1 2 3} {
    lappend subband_macros [find_macro fakeram_256x128 "u_subband/u_ram$k/*"]
}
lassign [macro_size [lindex $subband_macros 0]] subband_w subband_h
set column [expr {($subband_x1 - $subband_x0 - 4 * $subband_w) / 4.0}]
if {$column < 4.0} {
    error "subband region leaves a logic column of [format %.2f $column] um"
}
set subband_y [snap [expr {$core_y1 - $subband_h}] $macro_grid_y]
if {$subband_y - $core_y0 < $south_band} {
    error "south band under the subband macros is only [format %.1f [expr {$subband_y - $core_y0}]] um"
}
foreach inst $subband_macros k {0 1 2 3} {
    put_macro $inst [expr {$subband_x0 + ($k + 1) * $column + $k * $subband_w}] $subband_y R0
}

# Working banks: 2x2 around the butterfly, pins facing the channel between the two columns
set transform_x0 [region_x $region_subband_end]
set transform_x1 [region_x $region_transform_end]
set bank0 [find_macro fakeregfile_64x64 "u_engine/u_bank0/*"]
lassign [macro_size $bank0] bank_w bank_h
set butterfly_channel 12.0
set bank_gap_y 4.32
set bank_west_x [expr {$transform_x0 + 4.0}]
set bank_east_x [expr {$bank_west_x + $bank_w + $butterfly_channel}]
set bank_y0 [expr {$core_y0 + $south_band + 4.0}]
set bank_y1 [expr {$bank_y0 + $bank_h + $bank_gap_y}]
put_macro $bank0 $bank_west_x $bank_y0 MY
put_macro [find_macro fakeregfile_64x64 "u_engine/u_bank1/*"] $bank_west_x $bank_y1 MY
put_macro [find_macro fakeregfile_64x64 "u_engine/u_bank2/*"] $bank_east_x $bank_y0 R0
put_macro [find_macro fakeregfile_64x64 "u_engine/u_bank3/*"] $bank_east_x $bank_y1 R0

# Chirp phases: on the north edge at the east end of the transform region, pins facing a shared column
set phase0 [find_macro fakeram_256x64 "u_spectral/u_phase0/*"]
lassign [macro_size $phase0] phase_w phase_h
set phase_column 8.0
set phase_y [snap [expr {$core_y1 - $phase_h}] $macro_grid_y]
set phase1_x [expr {$transform_x1 - 2.0 - $phase_w}]
set phase0_x [expr {$phase1_x - $phase_column - $phase_w}]
set bank_east_edge [expr {$bank_east_x + $bank_w}]
if {$phase_y < $bank_y1 + $bank_h + 2 * $macro_halo_y && $phase0_x < $bank_east_edge + 2 * $macro_halo_x} {
    error "chirp phase macros at x [format %.2f $phase0_x] meet the working banks, which end at [format %.2f $bank_east_edge]"
}
put_macro $phase0 $phase0_x $phase_y MY
put_macro [find_macro fakeram_256x64 "u_spectral/u_phase1/*"] $phase1_x $phase_y R0

# Input region: sample FIFO beside the capture registers, tap history east of it
set fifo [find_macro fakeregfile_32x46 "u_fifo/*"]
set history [find_macro fakeregfile_64x64 "u_pfb/u_history/*"]
lassign [macro_size $fifo] fifo_w fifo_h
lassign [macro_size $history] history_w history_h
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]
put_macro $fifo [expr {$core_x0 + 10.0}] [expr {$middle_y - $fifo_h / 2.0}] R0
put_macro $history [region_x 0.10] [expr {$middle_y + 6.0}] R0

# Rows, halos and taps
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Halos for the placer, as the rows already leave them
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_x [ord::microns_to_dbu $macro_halo_x]
    set halo_y [ord::microns_to_dbu $macro_halo_y]
    set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}

# Soft blockages at the mouths of the subband columns, so the placer does not choke them with cells from the
# south band
set mouth_depth 3.0
foreach inst $subband_macros {
    set x_east [ord::dbu_to_microns [[$inst getBBox] xMin]]
    set x_west [expr {$x_east - $column}]
    set y [ord::dbu_to_microns [[$inst getBBox] yMin]]
    set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu $x_west] [ord::microns_to_dbu [expr {$y - $mouth_depth}]] \
        [ord::microns_to_dbu $x_east] [ord::microns_to_dbu [expr {$y + $mouth_depth}]]]
    $blockage setSoft
}


source_hook floorplan
write_checkpoint_files 1_1_floorplan
