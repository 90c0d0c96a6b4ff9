source [file dirname [info script]]/common.tcl
load_design netlist
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# cell and memory area from the netlist
set cell_area 0.0
set memory_area 0.0
set memory_inputs 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
        foreach term [$master getMTerms] {
            if {[$term getSigType] eq "SIGNAL" && [$term getIoType] eq "INPUT"} {
                incr memory_inputs
            }
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# four delay cells of 0.087 um2 on every memory input keep the hold margin at the macro pins.
# utilization counts cells, hold cells and memories over the core, as the sign-off figure does
set hold_area [expr {$memory_inputs * 4 * 0.087}]
set utilization 0.62
set tile_area [expr {($cell_area + $hold_area + $memory_area) / $utilization}]

# the outline keeps the plan's proportion of 173 by 112. the height is a multiple of 2.16 so
# that rows (0.27) and memory pins (0.048) fall on the grid, the width a multiple of 0.432
set aspect [expr {173.0 / 112.0}]
set height [expr {2.16 * round(sqrt($tile_area / $aspect) / 2.16)}]
set width [expr {0.432 * round($height * $aspect / 0.432)}]
puts [format "tile: cells %.0f um2, hold cells %.0f um2 (%d memory inputs), memories %.0f um2" \
    $cell_area $hold_area $memory_inputs $memory_area]
puts [format "tile: outline %.3f x %.3f um" $width $height]

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# memories by their master, grouped by the unit that holds them (bank or deskew lane)
proc memory_groups {master_name} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set owner [join [lrange [split [$inst getName] .] 0 end-2] .]
        dict lappend groups $owner $inst
    }
    set sorted [dict create]
    foreach owner [lsort [dict keys $groups]] {
        dict set sorted $owner [lsort -command compare_names [dict get $groups $owner]]
    }
    return $sorted
}

proc compare_names {a b} {
    string compare [$a getName] [$b getName]
}

proc place_memory {inst x y orientation} {
    set dbu [[ord::get_db_block] getDefUnits]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

proc master_size {inst} {
    set dbu [[ord::get_db_block] getDefUnits]
    set master [$inst getMaster]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

set wide [memory_groups fakeram_256x128]
set narrow [memory_groups fakeram7_256x32]
set regfiles [memory_groups fakeregfile_128x64]
set banks [dict keys $wide]
set lanes [dict keys $regfiles]
if {[llength $banks] != 2 || [llength $lanes] != 2} {
    error "tile floorplan: expected two capture banks and two deskew lanes, found $banks and $lanes"
}

# north edge, west to east: bank 0, the two deskew lanes back to back, bank 1. memory pins
# lie on the west edge of the master, so MY turns them east. every pin edge faces a channel
# of logic that holds the memory's input registers and their hold cells.
set row_width 0.0
foreach inst [concat {*}[dict values $wide] {*}[dict values $narrow] {*}[dict values $regfiles]] {
    set row_width [expr {$row_width + [lindex [master_size $inst] 0]}]
}
set row_width [expr {$row_width - 2 * [lindex [master_size [lindex [dict get $regfiles [lindex $lanes 0]] 0]] 0]}]
set channel [expr {($width - $row_width) / 4.0}]
if {$channel < 14.0} {
    error "tile floorplan: channels of [format %.1f $channel] um between memories are too narrow for taps"
}
puts [format "tile: channels %.2f um" $channel]

# memories sit on the placement site grid, never over their west neighbour
proc snap {value} {
    expr {0.054 * ceil($value / 0.054 - 1e-6)}
}

lassign [dict get $wide [lindex $banks 0]] west_outer west_inner
set west_tag [lindex [dict get $narrow [lindex $banks 0]] 0]
lassign [dict get $wide [lindex $banks 1]] east_outer east_inner
set east_tag [lindex [dict get $narrow [lindex $banks 1]] 0]

set x 0.0
foreach {inst orientation gap} [list \
        $west_outer MY $channel \
        $west_inner R0 0.0 \
        $west_tag MY $channel] {
    lassign [master_size $inst] w h
    set x [snap $x]
    place_memory $inst $x [expr {$height - $h}] $orientation
    set x [expr {$x + $w + $gap}]
}

# each lane's two regfiles stand one above the other
foreach lane $lanes orientation {R0 MY} {
    set x [snap $x]
    set y $height
    foreach inst [dict get $regfiles $lane] {
        lassign [master_size $inst] w h
        set y [expr {$y - $h}]
        place_memory $inst $x $y $orientation
    }
    set x [expr {$x + $w}]
    if {$orientation eq "R0"} { set x [expr {$x + 0.054}] }
}
set x [expr {$x + $channel}]

foreach {inst orientation gap} [list \
        $east_tag R0 0.0 \
        $east_inner MY $channel \
        $east_outer R0 0.0] {
    lassign [master_size $inst] w h
    if {$inst eq $east_outer} {
        set x [expr {0.054 * floor(($width - $w) / 0.054 + 1e-6)}]
    }
    set x [snap $x]
    place_memory $inst $x [expr {$height - $h}] $orientation
    set x [expr {$x + $w + $gap}]
}

# half of a 5 um strip along every memory's pin edge stays free for the hold cells that the
# memory inputs take once the clock tree is built. it starts past the halo and the row ends.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near [expr {round(2.5 * $dbu)}]
    set far [expr {round(7.5 * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x0 [expr {[$box xMax] + $near}]
        set x1 [expr {[$box xMax] + $far}]
    } else {
        set x0 [expr {[$box xMin] - $far}]
        set x1 [expr {[$box xMin] - $near}]
    }
    set reserve [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $reserve setMaxDensity 50
}

# rows around the memories, with taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

save_stage floorplan
