set platform $::env(PLATFORM_DIR)

# views for the picture: technology, cells, memories and, at the top, the tile abstract
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {$::env(FLOW_LEVEL) eq "quenda_pcs"} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(PICTURE_DEF)

# about 2000 pixels across the die
set die [[ord::get_db_block] getDieArea]
set microns [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDefUnits])}]
save_image -resolution [expr {$microns / 2000.0}] $::env(PICTURE_PNG)
