# nets whose slew at a load comes within a share of the library's limit get one buffer between
# driver and loads. they are long single wires, such as one of 175 um on M7 over a tile from
# one channel to the next, or one of 160 um in the spine, which kept up to 0.41 ns at SS after
# the repairs, since the electrical repair stays out of the flow. the buffer goes half way, or
# as near to half way as a point off the tiles lies; a net with no such point, beside the line
# or at the corner of an L between its ends, is left as it is and counted. the routing stage
# calls this on global routes, the ECO stage on the extracted wires
proc off_macros {x y} {
    foreach box $::macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} {
            return 0
        }
    }
    expr {$x > 1.0 && $y > 1.0 && $x < $::die_width - 1.0 && $y < $::die_height - 1.0}
}

proc split_slow_nets {share buffer} {
    # the library's limit is 320 ps on every pin: the design limit below it finds the near misses
    set_max_transition [expr {$share * 320.0}] [current_design]
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set loads [dict create]
    foreach line [split $violators "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [get_property $pin direction] ne "input"} continue
        dict lappend loads [get_full_name [get_nets -of_objects $pin]] $name
    }
    set split [split_loads $loads $buffer]
    set_max_transition 320.0 [current_design]
    puts "slew: $split nets within [expr {round(100 * $share)}]% of the slew limit split by a buffer, [llength $::split_left] left: $::split_left"
    return $split
}

# a buffer half way between each net's driver and the given loads ({net {pin ...}}); returns
# the number of nets split, and leaves those it could not split in split_left
proc split_loads {loads buffer} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set ::macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend ::macro_boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
    set die [$block getDieArea]
    set ::die_width [expr {[$die dx] / $dbu}]
    set ::die_height [expr {[$die dy] / $dbu}]
    set split 0
    set left {}
    dict for {net_name pin_names} $loads {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            lappend left $net_name
            continue
        }
        lassign [$driver getAvgXY] ok dx dy
        set dx [expr {$dx / $dbu}]
        set dy [expr {$dy / $dbu}]
        set lx 0.0
        set ly 0.0
        foreach name $pin_names {
            set iterm [$block findITerm $name]
            lassign [$iterm getAvgXY] ok x y
            set lx [expr {$lx + $x / $dbu / [llength $pin_names]}]
            set ly [expr {$ly + $y / $dbu / [llength $pin_names]}]
        }
        set spot {}
        foreach t {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7} {
            set x [expr {$dx + $t * ($lx - $dx)}]
            set y [expr {$dy + $t * ($ly - $dy)}]
            if {[off_macros $x $y]} {
                set spot [list $x $y]
                break
            }
        }
        if {![llength $spot]} {
            foreach corner [list [list $dx $ly] [list $lx $dy]] {
                if {[off_macros {*}$corner]} {
                    set spot $corner
                    break
                }
            }
        }
        if {![llength $spot]} {
            lappend left $net_name
            continue
        }
        insert_buffer -buffer_cell $buffer -load_pins $pin_names -location $spot \
            -buffer_name slew_split -net_name slew_split
        incr split
    }
    set ::split_left $left
    return $split
}

