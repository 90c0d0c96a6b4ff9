proc is_repeater_master {master_name} {
    expr {[string match BUF* $master_name] || [string match INV* $master_name] || [string match HB* $master_name]}
}

# every register must already be a scan flop: clock gates, latches and memories are the only
# other cells with a clock pin
proc scan_flops {} {
    set flops {}
    set plain {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[string match SDFH* $name]} {
            lappend flops $inst
        } elseif {[$master findMTerm CLK] ne "NULL" && ![string match ICG* $name] && ![string match DLL* $name]} {
            lappend plain [$inst getName]
        }
    }
    if {[llength $plain] > 0} {
        error "scan: [llength $plain] registers without a scan input, first [lindex $plain 0]"
    }
    return [lsort -command compare_inst_names $flops]
}

proc scan_port_count {} {
    set count 0
    foreach port [[ord::get_db_block] getBTerms] {
        if {[string match {scan_in\[*\]} [$port getName]]} {
            incr count
        }
    }
    return $count
}

# bit of a bus pin, 3 for scan_in[3]
proc pin_index {iterm} {
    regexp {\[(\d+)\]$} [[$iterm getMTerm] getName] -> index
    return $index
}

proc compare_inst_names {a b} {
    string compare [$a getName] [$b getName]
}

# centre of an instance, a port or an instance pin
proc box_centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# loads of a net, looking through repeaters
proc net_loads {net {depth 4}} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {$depth > 0 && [is_repeater_master [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend loads {*}[net_loads [$output getNet] [expr {$depth - 1}]]
                }
            }
        } else {
            lappend loads $term
        }
    }
    return $loads
}

# synchronizer stages by the wrapper's instance name (u_*sync*): the first stage is the flop
# whose output reaches the data input of the other flop of the same wrapper
proc synchronizer_pairs {flops} {
    set groups [dict create]
    foreach flop $flops {
        set parts [split [$flop getName] .]
        if {[llength $parts] < 2} continue
        if {![string match u_*sync* [lindex $parts end-1]]} continue
        dict lappend groups [join [lrange $parts 0 end-1] .] $flop
    }
    set pairs {}
    dict for {wrapper members} $groups {
        if {[llength $members] != 2} continue
        set first {}
        set second {}
        foreach flop $members {
            foreach load [net_loads [[$flop findITerm QN] getNet] 32] {
                set other [$load getInst]
                if {$other ne $flop && [lsearch -exact $members $other] >= 0 && [[$load getMTerm] getName] eq "D"} {
                    set first $flop
                    set second $other
                }
            }
        }
        if {$first eq ""} {
            error "scan: no first stage found in synchronizer $wrapper"
        }
        lappend pairs [list $first $second]
    }
    return $pairs
}

# chain elements: a synchronizer pair is one element, first stage then second stage, so that
# the first stage never ends a chain and feeds no flop but its own second stage
proc chain_elements {flops pairs} {
    set paired [dict create]
    foreach pair $pairs {
        dict set paired [lindex $pair 1] 1
    }
    set firsts [dict create]
    foreach pair $pairs {
        dict set firsts [lindex $pair 0] [lindex $pair 1]
    }
    set elements {}
    foreach flop $flops {
        if {[dict exists $paired $flop]} continue
        lassign [box_centre $flop] x y
        if {[dict exists $firsts $flop]} {
            lappend elements [list [list $flop [dict get $firsts $flop]] $x $y]
        } else {
            lappend elements [list [list $flop] $x $y]
        }
    }
    return $elements
}

proc element_weight {element} {
    llength [lindex $element 0]
}

# regions by recursive bisection: the anchors (chain, x, y, length) are split in two along
# the side on which they spread most, and the elements are cut at the same share of flops.
# anchors at one spot get sectors around it, or halves of the elements' box
proc partition_elements {elements anchors {together sectors}} {
    if {[llength $anchors] == 1} {
        return [dict create [lindex $anchors 0 0] $elements]
    }
    set anchor_xs [lmap anchor $anchors {lindex $anchor 1}]
    set anchor_ys [lmap anchor $anchors {lindex $anchor 2}]
    set width [expr {[tcl::mathfunc::max {*}$anchor_xs] - [tcl::mathfunc::min {*}$anchor_xs]}]
    set height [expr {[tcl::mathfunc::max {*}$anchor_ys] - [tcl::mathfunc::min {*}$anchor_ys]}]

    # sectors around the pins of one tile let every region reach its pin
    if {max($width, $height) < 5000 && $together eq "sectors"} {
        set ax [lindex $anchors 0 1]
        set ay [lindex $anchors 0 2]
        set angled [lmap element $elements {
            list {*}$element [expr {atan2([lindex $element 2] - $ay, [lindex $element 1] - $ax)}]
        }]
        set angled [lsort -real -index 3 $angled]
        set regions [dict create]
        set position 0
        foreach anchor $anchors {
            set taken 0
            set members {}
            while {$position < [llength $angled] && ($taken < [lindex $anchor 3] || $anchor eq [lindex $anchors end])} {
                set element [lindex $angled $position]
                lappend members [lrange $element 0 2]
                incr taken [element_weight $element]
                incr position
            }
            dict set regions [lindex $anchor 0] $members
        }
        return $regions
    }

    if {max($width, $height) < 5000} {
        set xs [lmap element $elements {lindex $element 1}]
        set ys [lmap element $elements {lindex $element 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set anchors [lsort -integer -index $axis $anchors]
    set half [expr {[llength $anchors] / 2}]
    set low_anchors [lrange $anchors 0 $half-1]
    set high_anchors [lrange $anchors $half end]
    set low_share 0
    foreach anchor $low_anchors {
        incr low_share [lindex $anchor 3]
    }

    set elements [lsort -integer -index $axis $elements]
    set taken 0
    set cut 0
    foreach element $elements {
        if {$taken >= $low_share} break
        incr taken [element_weight $element]
        incr cut
    }
    set regions [partition_elements [lrange $elements 0 $cut-1] $low_anchors $together]
    return [dict merge $regions [partition_elements [lrange $elements $cut end] $high_anchors $together]]
}

# elements to spots (key, x, y, flops) by distance, each spot filled to its share. each
# round the spot furthest off its share moves its price just enough to shed its excess or
# draw its shortfall
proc assign_to_spots {elements spots} {
    set costs [lmap element $elements {
        lassign $element members x y
        lmap spot $spots {expr {hypot($x - [lindex $spot 1], $y - [lindex $spot 2])}}
    }]
    set weights [lmap element $elements {element_weight $element}]
    set prices [lrepeat [llength $spots] 0]
    for {set round 0} {$round < 1000} {incr round} {
        set choices {}
        set best_totals {}
        set loads [lrepeat [llength $spots] 0]
        foreach cost $costs weight $weights {
            set best -1
            set index 0
            foreach value $cost price $prices {
                set total [expr {$value + $price}]
                if {$best < 0 || $total < $best_total} {
                    set best $index
                    set best_total $total
                }
                incr index
            }
            lappend choices $best
            lappend best_totals $best_total
            lset loads $best [expr {[lindex $loads $best] + $weight}]
        }

        set worst -1
        set worst_gap 0
        set index 0
        foreach load $loads spot $spots {
            set gap [expr {$load - [lindex $spot 3]}]
            if {abs($gap) > abs($worst_gap)} {
                set worst $index
                set worst_gap $gap
            }
            incr index
        }
        if {$worst < 0 || abs($worst_gap) <= 1} break

        # what each element would need to change sides at the worst spot
        set needs {}
        set price [lindex $prices $worst]
        foreach cost $costs choice $choices best_total $best_totals {
            if {$worst_gap > 0 && $choice == $worst} {
                set second -1
                set index 0
                foreach value $cost other $prices {
                    if {$index != $worst && ($second < 0 || $value + $other < $second)} {
                        set second [expr {$value + $other}]
                    }
                    incr index
                }
                lappend needs [expr {$second - $best_total}]
            } elseif {$worst_gap < 0 && $choice != $worst} {
                lappend needs [expr {[lindex $cost $worst] + $price - $best_total}]
            }
        }
        set needs [lsort -real $needs]
        set step [expr {[lindex $needs [expr {min(abs($worst_gap), [llength $needs]) - 1}]] + 0.01}]
        lset prices $worst [expr {$worst_gap > 0 ? $price + $step : $price - $step}]
    }

    # the last flop or so of a gap goes to the spot that wants it, cheapest first
    set loads [lrepeat [llength $spots] 0]
    foreach choice $choices weight $weights {
        lset loads $choice [expr {[lindex $loads $choice] + $weight}]
    }
    for {set over 0} {$over < [llength $spots]} {incr over} {
        for {set under 0} {$under < [llength $spots]} {incr under} {
            while {[lindex $loads $over] > [lindex $spots $over 3] && [lindex $loads $under] < [lindex $spots $under 3]} {
                set best -1
                set index 0
                foreach cost $costs choice $choices weight $weights {
                    if {$choice == $over && $weight == 1} {
                        set extra [expr {[lindex $cost $under] - [lindex $cost $over]}]
                        if {$best < 0 || $extra < $best_extra} {
                            set best $index
                            set best_extra $extra
                        }
                    }
                    incr index
                }
                if {$best < 0} break
                lset choices $best $under
                lset loads $over [expr {[lindex $loads $over] - 1}]
                lset loads $under [expr {[lindex $loads $under] + 1}]
            }
        }
    }

    set regions [dict create]
    foreach spot $spots {
        dict set regions [lindex $spot 0] {}
    }
    foreach element $elements choice $choices {
        dict lappend regions [lindex $spots $choice 0] $element
    }
    return $regions
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# nearest-neighbour walk back from the end point over a bucket grid, then 2-opt with both
# ends held (start and end are the chain's pins), moves taken from each element's nearest
# neighbours. the walk starts at the end because the end pin sits beside the chain's region,
# where the start pin can be far off
proc order_elements {elements start end} {
    set count [llength $elements]
    if {$count == 0} {
        return {}
    }
    set xs [lmap element $elements {lindex $element 1}]
    set ys [lmap element $elements {lindex $element 2}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set area [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - $x0) * ([tcl::mathfunc::max {*}$ys] - $y0))}]
    set cell [expr {max(1, int(sqrt($area / $count) * 2))}]

    # points: index 0 is the start pin, 1..count the elements, count+1 the end pin
    set points [list $start]
    foreach element $elements {
        lappend points [lrange $element 1 2]
    }
    lappend points $end

    set buckets [dict create]
    for {set i 1} {$i <= $count} {incr i} {
        lassign [lindex $points $i] x y
        dict lappend buckets [expr {($x - $x0) / $cell}],[expr {($y - $y0) / $cell}] $i
    }
    set columns [expr {([tcl::mathfunc::max {*}$xs] - $x0) / $cell + 1}]
    set rows [expr {([tcl::mathfunc::max {*}$ys] - $y0) / $cell + 1}]

    # neighbour lists before the walk empties the buckets
    set neighbours [dict create]
    for {set i 1} {$i <= $count} {incr i} {
        set here [lindex $points $i]
        set cx [expr {([lindex $here 0] - $x0) / $cell}]
        set cy [expr {([lindex $here 1] - $y0) / $cell}]
        set candidates {}
        for {set ring 1} {$ring <= 2 || ([llength $candidates] < 8 && $ring <= max($columns, $rows))} {incr ring} {
            set candidates {}
            for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
                for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by} {
                    if {[dict exists $buckets $bx,$by]} {
                        foreach j [dict get $buckets $bx,$by] {
                            if {$j != $i} {
                                lappend candidates [list $j [manhattan $here [lindex $points $j]]]
                            }
                        }
                    }
                }
            }
        }
        dict set neighbours $i [lrange [lsort -integer -index 1 $candidates] 0 7]
    }

    # nearest-neighbour walk
    set path [list [expr {$count + 1}]]
    set current $end
    for {set step 0} {$step < $count} {incr step} {
        set cx [expr {([lindex $current 0] - $x0) / $cell}]
        set cy [expr {([lindex $current 1] - $y0) / $cell}]
        set best -1
        set best_distance 0

        # the pin can lie far off the grid: the first step looks at every element
        if {$step == 0} {
            dict for {key members} $buckets {
                foreach j $members {
                    set distance [manhattan $current [lindex $points $j]]
                    if {$best < 0 || $distance < $best_distance} {
                        set best $j
                        set best_distance $distance
                    }
                }
            }
        }
        set found [expr {$best >= 0}]
        for {set ring 0} {!$found} {incr ring} {
            for {set bx [expr {$cx - $ring}]} {$bx <= $cx + $ring} {incr bx} {
                if {abs($bx - $cx) == $ring} {
                    set column {}
                    for {set by [expr {$cy - $ring}]} {$by <= $cy + $ring} {incr by} {
                        lappend column $by
                    }
                } else {
                    set column [lsort -unique [list [expr {$cy - $ring}] [expr {$cy + $ring}]]]
                }
                foreach by $column {
                    if {![dict exists $buckets $bx,$by]} continue
                    foreach j [dict get $buckets $bx,$by] {
                        set distance [manhattan $current [lindex $points $j]]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $j
                            set best_distance $distance
                        }
                    }
                }
            }
            if {$best >= 0 && $best_distance <= $ring * $cell} {
                set found 1
            }
        }
        lappend path $best
        set current [lindex $points $best]
        lassign $current x y
        set key [expr {($x - $x0) / $cell}],[expr {($y - $y0) / $cell}]
        set members [dict get $buckets $key]
        set members [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
        if {[llength $members] == 0} {
            dict unset buckets $key
        } else {
            dict set buckets $key $members
        }
    }
    lappend path 0
    set path [lreverse $path]

    # 2-opt: a move joins an element to one of its neighbours and reverses the run between
    set position [dict create]
    set index 0
    foreach point $path {
        dict set position $point $index
        incr index
    }
    for {set pass 0} {$pass < 20} {incr pass} {
        set improved 0
        for {set a 1} {$a <= $count} {incr a} {
            foreach direction {1 -1} {
                set pa [dict get $position $a]
                set sa [lindex $path [expr {$pa + $direction}]]
                set point_a [lindex $points $a]
                set edge_a [manhattan $point_a [lindex $points $sa]]
                foreach candidate [dict get $neighbours $a] {
                    lassign $candidate c distance_ac
                    if {$distance_ac >= $edge_a} break
                    set pc [dict get $position $c]
                    set sc [lindex $path [expr {$pc + $direction}]]
                    if {$sc eq "" || $sc == $a || $c == $sa} continue
                    set gain [expr {$edge_a - $distance_ac
                        + [manhattan [lindex $points $c] [lindex $points $sc]]
                        - [manhattan [lindex $points $sa] [lindex $points $sc]]}]
                    if {$gain <= 0} continue
                    if {$direction == 1} {
                        set first [expr {min($pa, $pc) + 1}]
                        set last [expr {max($pa, $pc)}]
                    } else {
                        set first [expr {min($pa, $pc)}]
                        set last [expr {max($pa, $pc) - 1}]
                    }
                    set path [lreplace $path $first $last {*}[lreverse [lrange $path $first $last]]]
                    for {set k $first} {$k <= $last} {incr k} {
                        dict set position [lindex $path $k] $k
                    }
                    incr improved
                    break
                }
            }
        }
        if {$improved == 0} break
    }

    set ordered {}
    foreach point [lrange $path 1 end-1] {
        lappend ordered {*}[lindex $elements [expr {$point - 1}] 0]
    }
    return $ordered
}

proc path_length {flops start end} {
    set length 0
    set previous $start
    foreach flop $flops {
        set here [box_centre $flop]
        incr length [manhattan $previous $here]
        set previous $here
    }
    expr {$length + [manhattan $previous $end]}
}

set scan_net_count 0

proc output_net {inst pin} {
    global scan_net_count
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] scan_chain_net_[incr scan_net_count]]
        $term connect $net
    }
    return $net
}

# a net whose only driver is a tie cell loses it: the cell and, once empty, the net go
proc drop_tie_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
                odb::dbInst_destroy [$term getInst]
                odb::dbNet_destroy $net
            }
            return
        }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

proc input_terms {net} {
    set terms {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lappend terms $term
        }
    }
    return $terms
}

proc driver_term {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# repeaters left without loads go, back to the port buffer, which stays
proc remove_dead_repeaters {net} {
    while {$net ne "NULL" && [llength [input_terms $net]] == 0 && [llength [$net getBTerms]] == 0} {
        set driver [driver_term $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![is_repeater_master [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        if {$input eq "NULL" || [llength [$input getBTerms]] > 0} break
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

# loads taken off a net, and the repeaters behind them with their own loads
proc detach_loads {net} {
    foreach term [input_terms $net] {
        set inst [$term getInst]
        $term disconnect
        if {[is_repeater_master [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
                detach_loads $output
                odb::dbNet_destroy $output
            }
        }
    }
}

# the net behind an input port, past its port buffer, with every other load taken off it
proc scan_input_net {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set net [$port getNet]
    set loads [input_terms $net]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[is_repeater_master [[$inst getMaster] getName]] && [string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
        }
    }
    detach_loads $net
    return $net
}

# joins a driving net to an output port, through the port buffer where there is one
proc drive_scan_output {port_name net} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set port_net [$port getNet]
    foreach term [$port_net getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[is_repeater_master [[$inst getMaster] getName]]} {
            set input [$inst findITerm A]
            set old [$input getNet]
            $input disconnect
            $input connect $net
            if {$old ne "NULL"} {
                drop_tie_driver $old
            }
            return
        }
        $term disconnect
        drop_tie_driver $port_net
        $port connect $net
        return
    }
    $port disconnect
    if {[llength [$port_net getITerms]] == 0} {
        odb::dbNet_destroy $port_net
    }
    $port connect $net
}

# links the flops of one chain from a driving net; returns the net of the last output
proc link_flops {flops net} {
    foreach flop $flops {
        set input [$flop findITerm SI]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        set net [output_net $flop QN]
    }
    return $net
}

# lockup latch, open while the launching clock is low, beside the pin that it feeds
proc lockup_latch {name net clock_net location} {
    set block [ord::get_db_block]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_R] $name]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $output
    $latch setLocation [lindex $location 0] [lindex $location 1]
    $latch setPlacementStatus PLACED
    return $output
}

# chain table: length in flops (tile chains included), top flops, first and last top flop
proc write_chain_table {file_name chains lengths} {
    set out [open $file_name w]
    puts $out "chain\tlength\town\tfirst\tlast"
    dict for {chain flops} $chains {
        puts $out "$chain\t[dict get $lengths $chain]\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
    }
    close $out
}
