source [file dirname [info script]]/common.tcl
set ::env(TIMING_VIEW) 1
load_design scan

# abstract for the top: every layer that the tile uses is closed over it, but for the pins
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $build/pcs_tile.lef
}

# the timing view of the session's only corner
set role [dict get {SS slow TT typical FF fast} $corner]
estimate_parasitics -placement
write_timing_model -library_name pcs_tile_$role $build/pcs_tile_$role.lib
