source [file dirname [info script]]/common.tcl
set ::env(TIMING_VIEW) 1
set ::clock_tree_built 1
load_design final_eco
set views $build/views
file mkdir $views

# abstract for the top: every layer that the tile uses is closed over it, but for the pins
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/pcs_tile.lef

    # the closed layers came out 23 nm past the tile's edge, over the ends of its pins, so the
    # top's wires could reach no pin without a short: M3 to M6 are cut back to the outline
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDefUnits]
    set bounds [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
        [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set handle [open $views/pcs_tile.lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set layer ""
    set clipped {}
    foreach line $lines {
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
        } elseif {$layer in {M3 M4 M5 M6} && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1]} {
            lassign $bounds left bottom right top
            set line [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent [expr {max($x0, $left)}] [expr {max($y0, $bottom)}] \
                [expr {min($x1, $right)}] [expr {min($y1, $top)}]]
        }
        if {[regexp {^\s*(END|PIN|OBS)} $line]} {
            set layer ""
        }
        lappend clipped $line
    }
    set handle [open $views/pcs_tile.lef w]
    puts -nonewline $handle [join $clipped "\n"]
    close $handle
}

# the timing view of the session's only corner, on the extracted wires of the routed tile
set role [dict get {SS slow TT typical FF fast} $corner]
extract_for_timing $build/views_$corner.spef
report_clock_latency -digits 1
write_timing_model -library_name pcs_tile_$role $views/pcs_tile_$role.lib
