set failures {}

proc rule {condition text} {
    global failures
    if {[uplevel 1 [list expr $condition]]} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        lappend failures $text
    }
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc um {value} {
    expr {$value / double($::dbu)}
}

proc dbu_of {value} {
    expr {round($value * $::dbu)}
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1}
}

proc box_of {shape} {
    list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

# the die edge a pin shape lies on, or "none" when it is farther than a micron from every edge
proc pin_edge {box} {
    global die dbu
    lassign $box x0 y0 x1 y1
    lassign $die dx0 dy0 dx1 dy1
    set distances [list south [expr {$y0 - $dy0}] north [expr {$dy1 - $y1}] \
        west [expr {$x0 - $dx0}] east [expr {$dx1 - $x1}]]
    set best none
    set nearest $dbu
    foreach {edge distance} $distances {
        if {$distance <= $nearest} {
            set best $edge
            set nearest $distance
        }
    }
    return $best
}

# signal pins by name: edge, centre x and highest routing level of their shapes
proc read_pins {} {
    global block
    set pins [dict create]
    set power {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend power $bterm
            continue
        }
        set edges {}
        set level 0
        set layers {}
        set xs {}
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set box [box_of $shape]
                lappend edges [pin_edge $box]
                set layer [$shape getTechLayer]
                lappend layers [$layer getName]
                set level [expr {max($level, [$layer getRoutingLevel])}]
                lappend xs [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
            }
        }
        if {[llength $edges] == 0} {
            error "pin $name has no shape"
        }
        set edges [lsort -unique $edges]
        set edge [expr {[llength $edges] == 1 ? [lindex $edges 0] : "split"}]
        dict set pins $name [list $edge [lindex $xs 0] $level [lsort -unique $layers]]
    }
    return [list $pins $power]
}

proc routing_level {name} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name in the technology"
    }
    $layer getRoutingLevel
}

proc edge_counts {pins} {
    set counts [dict create]
    dict for {name pin} $pins {
        dict incr counts [lindex $pin 0]
    }
    return $counts
}

proc check_layers {pins top_layer} {
    set top_level [routing_level $top_layer]
    set high {}
    set highest 0
    dict for {name pin} $pins {
        set highest [expr {max($highest, [lindex $pin 2])}]
        if {[lindex $pin 2] > $top_level} {
            lappend high $name
        }
    }
    puts "figure: highest signal pin routing level $highest ($top_layer is $top_level)"
    rule {[llength $high] == 0} "no signal pin above $top_layer ([llength $high] above: [lrange $high 0 4])"
}

# inputs
set level [setting CHECK_LEVEL ""]
set def_file [setting CHECK_DEF ""]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
if {$level ni {pcs_tile quenda_pcs}} {
    puts "FAIL check_floorplan: CHECK_LEVEL must be pcs_tile or quenda_pcs, not '$level'"
    exit 1
}

if {[catch {
    set lef $platform/lef
    read_lef $lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
        read_lef $lef/$macro.lef
    }
    if {$level eq "quenda_pcs"} {
        read_lef [setting CHECK_TILE_LEF build/pcs_tile/views/pcs_tile.lef]
    }
    if {![file readable $def_file]} {
        error "cannot read DEF '$def_file'"
    }
    read_def $def_file
    set block [ord::get_db_block]
    if {$block eq "NULL" || [$block getName] ne $level} {
        error "the DEF holds no design $level"
    }
    set dbu [$block getDefUnits]
    set die [box_of [$block getDieArea]]
    set core [box_of [$block getCoreArea]]
    lassign $die dx0 dy0 dx1 dy1
    lassign $core cx0 cy0 cx1 cy1
    puts [format "figure: design %s, die %.3f x %.3f um, core %.3f x %.3f um" $level \
        [um [expr {$dx1 - $dx0}]] [um [expr {$dy1 - $dy0}]] [um [expr {$cx1 - $cx0}]] [um [expr {$cy1 - $cy0}]]]
    lassign [read_pins] pins power_pins
    if {[dict size $pins] == 0} {
        error "the design has no signal pin"
    }

    if {$level eq "pcs_tile"} {

        # utilization: standard cells other than taps, fill, decap and end cells, plus macros, over the core
        set cell_area 0.0
        set macro_area 0.0
        set physical_area 0.0
        set macros {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
            if {[$master isBlock]} {
                lappend macros $inst
                set macro_area [expr {$macro_area + $area}]
            } elseif {[string match *WELLTAP* [$master getType]] || [string match *SPACER* [$master getType]]
                      || [string match ENDCAP* [$master getType]]
                      || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                set physical_area [expr {$physical_area + $area}]
            } else {
                set cell_area [expr {$cell_area + $area}]
            }
        }
        set core_area [expr {[um [expr {$cx1 - $cx0}]] * [um [expr {$cy1 - $cy0}]]}]
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        puts [format "figure: cells %.1f um2, macros %.1f um2, taps and fill %.1f um2 (not counted), core %.1f um2" \
            $cell_area $macro_area $physical_area $core_area]
        puts [format "figure: utilization %.2f%% (cells and macros over the core)" $utilization]
        rule {abs($utilization - 62.0) <= 2.0} [format "utilization %.2f%% within 62 +/- 2%%" $utilization]

        # pins: one edge, the spine edge (south in R0), and their layers
        set counts [edge_counts $pins]
        puts "figure: signal pins by edge: $counts"
        rule {[dict keys $counts] eq "south"} "every signal pin on the south (spine) edge"
        check_layers $pins M6
        set m6 [routing_level M6]
        set power_ok [expr {[llength $power_pins] > 0}]
        foreach bterm $power_pins {
            set layers {}
            set highest 0
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend layers [[$shape getTechLayer] getName]
                    set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
                }
            }
            set layers [lsort -unique $layers]
            puts "figure: supply pin [$bterm getName] on $layers"
            if {"M6" ni $layers || $highest > $m6} {
                set power_ok 0
            }
        }
        rule $power_ok "supply pins present, on M6 and nothing above it ([llength $power_pins] supply pins)"

        # macros
        set macro_count [llength $macros]
        puts "figure: macros $macro_count"
        rule {$macro_count == 10} "ten macros ($macro_count found)"
        set boxes [dict create]
        foreach inst $macros {
            dict set boxes [$inst getName] [box_of [$inst getBBox]]
        }
        set halos {}
        foreach inst $macros {
            set halo [$inst getHalo]
            if {$halo ne "NULL"} {
                lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
                lappend halos [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
                    [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
            }
        }
        set hard_blockages {}
        foreach blockage [$block getBlockages] {
            if {![$blockage isSoft]} {
                lappend hard_blockages [box_of [$blockage getBBox]]
            }
        }
        set rows [dict create]
        foreach row [$block getRows] {
            set box [box_of [$row getBBox]]
            dict lappend rows [lindex $box 1] $box
        }
        set row_height [expr {[lindex [box_of [[lindex [$block getRows] 0] getBBox]] 3] - \
            [lindex [box_of [[lindex [$block getRows] 0] getBBox]] 1]}]
        puts "figure: keep-out means: [llength $halos] macro halos, [llength $hard_blockages] hard placement blockages, rows cut around macros"

        set edge_reach [dbu_of [setting CHECK_EDGE_UM 5.0]]
        set pin_room [dbu_of [setting CHECK_PIN_ROOM_UM 5.0]]
        set keepout [dbu_of [setting CHECK_KEEPOUT_UM 2.0]]
        set step [dbu_of 0.054]

        # a macro is at the north edge when its top is near the core's, or when it stands on
        # the bottom of a macro that is
        set at_edge {}
        foreach name [dict keys $boxes] {
            if {$cy1 - [lindex [dict get $boxes $name] 3] <= $edge_reach} {
                lappend at_edge $name
            }
        }
        set grown 1
        while {$grown} {
            set grown 0
            foreach name [dict keys $boxes] {
                if {$name in $at_edge} continue
                lassign [dict get $boxes $name] x0 y0 x1 y1
                foreach other $at_edge {
                    lassign [dict get $boxes $other] ox0 oy0 ox1 oy1
                    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1 && $oy0 - $y1 <= $edge_reach} {
                        lappend at_edge $name
                        set grown 1
                        break
                    }
                }
            }
        }

        # point classes for the keep-out walk
        proc placeable {x y} {
            global rows row_height boxes halos hard_blockages core
            if {![inside $x $y $core]} {
                return edge
            }
            dict for {name box} $boxes {
                if {[inside $x $y $box]} {
                    return macro
                }
            }
            foreach box [concat $halos $hard_blockages] {
                if {[inside $x $y $box]} {
                    return blocked
                }
            }
            set row_y [expr {$row_height * int(floor(($y - [lindex $core 1]) / double($row_height))) + [lindex $core 1]}]
            if {[dict exists $rows $row_y]} {
                foreach box [dict get $rows $row_y] {
                    if {$x >= [lindex $box 0] && $x <= [lindex $box 2]} {
                        return site
                    }
                }
            }
            return blocked
        }

        # clearance from one side of a macro to the nearest site where a cell could go
        proc side_clearance {box side limit step} {
            global row_height dbu
            lassign $box x0 y0 x1 y1
            set samples {}
            if {$side in {west east}} {
                for {set y [expr {$y0 + $row_height / 2}]} {$y < $y1} {incr y $row_height} {
                    lappend samples [expr {$side eq "west" ? $x0 : $x1}] $y
                }
                set direction [expr {$side eq "west" ? {-1 0} : {1 0}}]
            } else {
                for {set x [expr {$x0 + $dbu / 4}]} {$x < $x1} {incr x [expr {$dbu / 2}]} {
                    lappend samples $x [expr {$side eq "south" ? $y0 : $y1}]
                }
                set direction [expr {$side eq "south" ? {0 -1} : {0 1}}]
            }
            lassign $direction ux uy
            set clearance $limit
            foreach {sx sy} $samples {
                for {set distance 1} {$distance < $limit} {incr distance $step} {
                    set kind [placeable [expr {$sx + $ux * $distance}] [expr {$sy + $uy * $distance}]]
                    if {$kind in {edge macro}} {
                        break
                    }
                    if {$kind eq "site"} {
                        set clearance [expr {min($clearance, $distance)}]
                        break
                    }
                }
            }
            return $clearance
        }

        foreach inst $macros {
            set name [$inst getName]
            set box [dict get $boxes $name]
            lassign $box x0 y0 x1 y1

            # pin edge: the instance side that most signal pins lie on
            set sides [dict create]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [box_of [$iterm getBBox]]
                set gaps [list west [expr {[lindex $pin 0] - $x0}] east [expr {$x1 - [lindex $pin 2]}] \
                    south [expr {[lindex $pin 1] - $y0}] north [expr {$y1 - [lindex $pin 3]}]]
                set nearest [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
                dict incr sides $nearest
            }
            set pin_side [lindex [lsort -stride 2 -index 1 -integer -decreasing $sides] 0]
            switch $pin_side {
                west { set strip [list [expr {$x0 - $pin_room}] $y0 $x0 $y1] }
                east { set strip [list $x1 $y0 [expr {$x1 + $pin_room}] $y1] }
                south { set strip [list $x0 [expr {$y0 - $pin_room}] $x1 $y0] }
                north { set strip [list $x0 $y1 $x1 [expr {$y1 + $pin_room}]] }
            }
            lassign $strip sx0 sy0 sx1 sy1
            set facing_free [expr {$sx0 >= $cx0 && $sy0 >= $cy0 && $sx1 <= $cx1 && $sy1 <= $cy1}]
            dict for {other obox} $boxes {
                if {$other eq $name} continue
                lassign $obox ox0 oy0 ox1 oy1
                if {$ox0 < $sx1 && $ox1 > $sx0 && $oy0 < $sy1 && $oy1 > $sy0} {
                    set facing_free 0
                }
            }

            set in_core [expr {$x0 >= $cx0 && $y0 >= $cy0 && $x1 <= $cx1 && $y1 <= $cy1}]
            set reach [expr {3 * $keepout}]
            set clearance $reach
            foreach side {west east south north} {
                set clearance [expr {min($clearance, [side_clearance $box $side $reach $step])}]
            }
            puts [format "figure: macro %s %s at (%.3f %.3f) (%.3f %.3f), pins %s, keep-out %s um" \
                $name [$inst getOrient] [um $x0] [um $y0] [um $x1] [um $y1] $pin_side \
                [expr {$clearance >= $reach ? [format ">= %.2f" [um $reach]] : [format %.3f [um $clearance]]}]]
            rule $in_core "macro $name inside the core"
            rule {$name in $at_edge} "macro $name at the north edge, away from the pins (alone or in a column reaching it)"
            rule $facing_free "macro $name pin edge ($pin_side) faces [format %.1f [um $pin_room]] um of core free of macros"
            rule {$clearance >= $keepout} "macro $name keep-out of [format %.2f [um $keepout]] um on every side"
        }

    } else {

        # outline: 2:1 with the long edges north and south
        set ratio [expr {double($dx1 - $dx0) / ($dy1 - $dy0)}]
        puts [format "figure: die aspect %.4f (width over height)" $ratio]
        rule {abs($ratio - 2.0) <= 0.02} [format "die a 2:1 rectangle, long edges north and south (%.4f)" $ratio]

        # tiles: two rows of four, column c holds tiles 2c (south, MX) and 2c+1 (north, R0)
        set tiles [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq "pcs_tile"} {
                dict set tiles [$inst getName] $inst
            }
        }
        rule {[dict size $tiles] == 8} "eight pcs_tile instances ([dict size $tiles] found)"
        set middle [expr {($dy0 + $dy1) / 2.0}]
        set columns {}
        for {set tile 0} {$tile < 8} {incr tile} {
            if {![dict exists $tiles u_tile_$tile]} {
                rule 0 "instance u_tile_$tile present"
                continue
            }
            set inst [dict get $tiles u_tile_$tile]
            lassign [box_of [$inst getBBox]] x0 y0 x1 y1
            set row [expr {($y0 + $y1) / 2.0 < $middle ? "south" : "north"}]
            set want_row [expr {$tile % 2 == 0 ? "south" : "north"}]
            set want_orient [expr {$tile % 2 == 0 ? "MX" : "R0"}]
            puts [format "figure: u_tile_%d %s at (%.3f %.3f) (%.3f %.3f), %s row" $tile [$inst getOrient] \
                [um $x0] [um $y0] [um $x1] [um $y1] $row]
            rule {$row eq $want_row && [$inst getOrient] eq $want_orient} \
                "u_tile_$tile in the $want_row row, $want_orient"
            dict lappend columns [expr {$tile / 2}] [list $x0 $x1]
        }
        set column_spans {}
        for {set column 0} {$column < 4} {incr column} {
            if {![dict exists $columns $column] || [llength [dict get $columns $column]] != 2} {
                rule 0 "column $column holds two tiles"
                continue
            }
            lassign [dict get $columns $column] south north
            rule {abs([lindex $south 0] - [lindex $north 0]) <= $dbu / 10} \
                "column $column: tiles [expr {2 * $column}] and [expr {2 * $column + 1}] stacked at one x"
            lappend column_spans $south
        }
        if {[llength $column_spans] == 4} {
            for {set column 0} {$column < 3} {incr column} {
                set gap [um [expr {[lindex $column_spans [expr {$column + 1}] 0] - [lindex $column_spans $column 1]}]]
                puts [format "figure: channel between columns %d and %d: %.3f um" $column [expr {$column + 1}] $gap]
                rule {$gap >= 0.0 && $gap <= 12.0} [format "channel %d-%d of %.3f um, west to east, at most 12 um" \
                    $column [expr {$column + 1}] $gap]
            }
        }

        # pins by edge
        set lane_x [dict create]
        set wrong {}
        set unknown {}
        dict for {name pin} $pins {
            lassign $pin edge x
            if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
                set want south
                dict lappend lane_x [expr {$bit / 80}] $x
            } elseif {[regexp {^rx_valid\[(\d+)\]$} $name -> lane]} {
                set want south
                dict lappend lane_x $lane $x
            } elseif {$name in {clk rst_n}} {
                set want south
                set offset [um [expr {$x - ($dx0 + $dx1) / 2.0}]]
                puts [format "figure: %s at %.3f um from the south centre" $name $offset]
                rule {abs($offset) <= [setting CHECK_CENTRE_UM 10.0]} \
                    [format "%s near the south centre (%.3f um off)" $name $offset]
            } elseif {[regexp {^(drain_data|drain_valid|status_data|status_valid|credit_data|credit_valid)\[(\d+)\]$} \
                           $name -> bus bit]} {
                set want north
                set port $bit
                if {[string match *_data $bus]} {
                    set port [expr {$bit / [dict get {drain_data 288 status_data 64 credit_data 64} $bus]}]
                }
                set span [lindex $column_spans [expr {$port / 2}]]
                if {$span eq "" || $x < [lindex $span 0] || $x > [lindex $span 1]} {
                    lappend wrong "$name (port $port not above column [expr {$port / 2}])"
                }
            } elseif {[regexp {^(scan_in|scan_out)\[\d+\]$} $name] || $name in {scan_en test_mode bist_start bist_done bist_fail}} {
                set want east
            } else {
                lappend unknown $name
                continue
            }
            if {$edge ne $want} {
                lappend wrong "$name ($edge, not $want)"
            }
        }
        puts "figure: signal pins by edge: [edge_counts $pins]"
        rule {[llength $unknown] == 0} "every pin belongs to a known group ([llength $unknown] unknown: [lrange $unknown 0 4])"
        rule {[llength $wrong] == 0} "every pin on its edge and above its column ([llength $wrong] wrong: [lrange $wrong 0 4])"
        set order_ok [expr {[dict size $lane_x] == 16}]
        for {set lane 0} {$lane < 15 && $order_ok} {incr lane} {
            set east_end [tcl::mathfunc::max {*}[dict get $lane_x $lane]]
            set west_end [tcl::mathfunc::min {*}[dict get $lane_x [expr {$lane + 1}]]]
            if {$east_end >= $west_end} {
                set order_ok 0
                puts "figure: lane $lane reaches [format %.3f [um $east_end]] um, lane [expr {$lane + 1}] starts at [format %.3f [um $west_end]] um"
            }
        }
        rule $order_ok "rx lanes 0 to 15 in order west to east ([dict size $lane_x] lanes found)"
        check_layers $pins M7
    }
} message]} {
    puts "FAIL check_floorplan: could not run: $message"
    exit 1
}

if {[llength $failures] > 0} {
    puts "FAIL check_floorplan $level: [llength $failures] rules broken"
    exit 1
}
puts "PASS check_floorplan $level"
exit 0
