# Picture of the routed layout, about 800 pixels wide

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46} {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
save_image -resolution [expr {$width / 800.0}] $::env(LAYOUT_PICTURE)
