# extraction of a routed DEF by OpenROAD's extractor, with the rules of the platform and its
# via resistances (setRC.tcl gives them in kohm), as sign-off extracts. the ECO stage of the top
# calls this, since the place-and-route tool's own extractor read the hold of a credit input
# 5.5 ps above what sign-off read from the same layout (runs/top_fences_slew_bumps.rst)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(TILE_LEF)] && $::env(TILE_LEF) ne ""} {
    read_lef $::env(TILE_LEF)
}
read_def $::env(OPEN_DEF)

set handle [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {1000.0 * $kohm}]
        incr vias
    }
}
close $handle
if {$vias == 0} {
    error "open_extract: no via resistance found in $platform/setRC.tcl"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OPEN_SPEF)
puts "open_extract: $vias via resistances set, wrote $::env(OPEN_SPEF)"
