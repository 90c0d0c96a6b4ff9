# threshold swaps on the credit inputs' paths, judged as sign-off judges them. the credit
# inputs' budget (65% of the period from the mean clock arrival) and the 5% derates on some
# 425 ps of clock insertion leave each credit end a window of a few ps between setup at SS and
# hold at FF. a hold buffer is too coarse for it: on the layout of commit 3ff25f9 one more
# BUFx2 took an end from hold +0.0 and setup +15.8 ps to setup -2.6 ps. a swap from SLVT to LVT
# of one cell on the path gives about 1 ps of hold at FF for 4 ps of setup at SS, and keeps
# every wire. each round times the layout in one OpenROAD session a corner and a mode
# (flow/credit_window.tcl), picks for each end outside the margins the fewest swaps that bring
# it inside, and applies them here; the next round times the swaps
#
# CREDIT_WINDOW_CMD: the OpenROAD command line for the sessions

set credit_dir [file dirname [file normalize [info script]]]

# the checks of sign-off that bound the window: setup at SS, hold at FF, in every mode
set credit_sessions {SS func SS bist FF func FF bist FF shift}
set credit_margin 1.5
# an end that no swaps bring 1.5 ps inside both checks is brought inside the next of these.
# the sessions read sign-off's figures to 0.001 ps on the layouts of commits 3ff25f9 and
# 29a2e6f, and swaps change no wire, so the margin is there for rounding alone. with M7
# straps every 5.4 um, 13 ends on the credit port above column 2 had windows of 8 to 10 ps
# that the swaps could not split with 1.5 ps on each side
set credit_floors {1.0 0.5}

# the five sessions, CREDIT_JOBS of them at a time (three by default, in two waves: each holds
# some 5 GB, and five beside this session and the tile's sign-off run overran the 47 GB
# machine); one that fails stops the stage. the sessions are independent, so their number at a
# time changes no figure
proc credit_time {def spef swaps tag} {
    global build credit_sessions credit_dir
    set jobs [expr {[info exists ::env(CREDIT_JOBS)] ? $::env(CREDIT_JOBS) : 3}]
    set script "fail=0\nrunning=0\n"
    set tables {}
    foreach {corner mode} $credit_sessions {
        set out $build/credit_${tag}_${corner}_$mode.tsv
        set log $build/credit_${tag}_${corner}_$mode.log
        file delete $out
        set env [list PLATFORM_DIR=$::env(PLATFORM_DIR) CW_DEF=$def CW_SPEF=$spef CW_CORNER=$corner \
            CW_MODE=$mode CW_SWAPS=$swaps CW_OUT=$out CW_SDC=$::env(FLOW_SDC) CW_TILE_LEF=$::env(TILE_LEF) \
            CW_TILE_LIB_DIR=[file dirname $::env(TILE_LIB)]]
        append script "( env $env $::env(CREDIT_WINDOW_CMD) $credit_dir/credit_window.tcl > $log 2>&1 ) &\n"
        append script "running=\$((running + 1))\n"
        append script "if \[ \$running -ge $jobs \]; then wait -n || fail=1; running=\$((running - 1)); fi\n"
        lappend tables $corner $mode $out
    }
    append script "while \[ \$running -gt 0 \]; do wait -n || fail=1; running=\$((running - 1)); done\nexit \$fail\n"
    if {[catch {exec bash -c $script} message]} {
        foreach {corner mode out} $tables {
            if {![file exists $out]} {
                puts "credit: the session at $corner in $mode wrote no table; its log ends:"
                catch {puts [exec tail -n 20 [file rootname $out].log]}
            }
        }
        error "credit: a timing session failed ($message)"
    }
    return $tables
}

# {end {base slack}} and {end {cell master} slack} per table, with the worst of the modes
proc credit_read {tables} {
    set base {}
    set swapped {}
    set others {}
    set barred {}
    foreach {corner mode out} $tables {
        set check [dict get {SS setup FF hold} $corner]
        set handle [open $out]
        set lines [split [read $handle] "\n"]
        close $handle
        set seen 0
        foreach line $lines {
            set fields [split $line "\t"]
            switch -- [lindex $fields 0] {
                end {
                    lassign $fields - end slack
                    set key [list $check $end]
                    if {![dict exists $base $key] || $slack < [dict get $base $key]} {
                        dict set base $key $slack
                    }
                    incr seen
                }
                swap {
                    if {[llength $fields] ni {6 7}} {
                        error "credit: unread line in $out: $line"
                    }
                    lassign $fields - end cell from to slack rest
                    set key [list $check $end $cell $to]
                    if {![dict exists $swapped $key] || $slack < [dict get $swapped $key]} {
                        dict set swapped $key $slack
                    }
                    # a register's swap that leaves its other pins under the margin in any
                    # session is not offered
                    if {$rest ne "" && $rest < $::credit_margin} {
                        dict set barred [list $end $cell $to] 1
                    }
                }
                other {
                    lassign $fields - pin slack
                    dict set others "$check $corner $mode" [list $pin $slack]
                }
                worst - "" {}
                default {
                    if {[string index $line 0] ne "#"} {
                        error "credit: unread line in $out: $line"
                    }
                }
            }
        }
        if {$seen == 0} {
            error "credit: no credit end in $out"
        }
    }
    return [list $base $swapped $others $barred]
}

# every subset of up to three candidates, fewest swaps first; the first subset that brings
# both checks inside the margin wins, and among subsets of its size the one with the most
# room at the nearer check
proc credit_pick {hold setup candidates margin} {
    set best {}
    set best_room -1e9
    set count [llength $candidates]
    foreach size {1 2 3} {
        set subsets {}
        if {$size == 1} {
            for {set a 0} {$a < $count} {incr a} { lappend subsets [list $a] }
        } elseif {$size == 2} {
            for {set a 0} {$a < $count} {incr a} {
                for {set b [expr {$a + 1}]} {$b < $count} {incr b} { lappend subsets [list $a $b] }
            }
        } else {
            for {set a 0} {$a < $count} {incr a} {
                for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
                    for {set c [expr {$b + 1}]} {$c < $count} {incr c} { lappend subsets [list $a $b $c] }
                }
            }
        }
        foreach subset $subsets {
            set h $hold
            set s $setup
            set cells {}
            foreach index $subset {
                lassign [lindex $candidates $index] cell master dh ds
                lappend cells $cell
                set h [expr {$h + $dh}]
                set s [expr {$s + $ds}]
            }
            if {[llength [lsort -unique $cells]] != [llength $cells]} continue
            if {$h < $margin || $s < $margin} continue
            set room [expr {min($h, $s) - $margin}]
            if {$room > $best_room} {
                set best_room $room
                set best [lmap index $subset { lrange [lindex $candidates $index] 0 1 }]
            }
        }
        if {[llength $best]} {
            return $best
        }
    }
    return {}
}

# credit ends that miss the setup margin at SS while holding more than 10 ps beyond the hold
# margin at FF lose the hold buffer nearest their register, among the cells that lead only to
# that end. a swap cannot move such an end far enough: on the layout of commit 7edf0d7 nine
# ends missed setup at SS by up to 2.4 ps with 18 to 22 ps of hold at FF, each behind a chain
# of five to seven hold buffers that were all SLVT already. returns the buffers' names
set credit_unhold_room 10.0
proc credit_unhold {def spef} {
    global credit_margin credit_unhold_room
    set tables [credit_time $def $spef "" unhold]
    lassign [credit_read $tables] base swapped others barred

    # each end's chain in order from its register, with each cell's master, from one table
    set chains {}
    set masters {}
    foreach {corner mode out} $tables {
        if {$corner ne "SS" || $mode ne "func"} continue
        set handle [open $out]
        foreach line [split [read $handle] "\n"] {
            set fields [split $line "\t"]
            if {[lindex $fields 0] ne "swap" || [llength $fields] != 6} continue
            lassign $fields - end cell from
            if {![dict exists $chains $end] || $cell ni [dict get $chains $end]} {
                dict lappend chains $end $cell
                dict set masters $cell $from
            }
        }
        close $handle
    }
    if {![dict size $chains]} {
        error "credit: no chain cell in the slow func table"
    }

    set removals {}
    dict for {key slack} $base {
        lassign $key check end
        if {$check ne "setup" || $slack >= $credit_margin} continue
        set hold [dict get $base [list hold $end]]
        if {$hold < $credit_margin + $credit_unhold_room || ![dict exists $chains $end]} continue
        foreach cell [dict get $chains $end] {
            if {[string match hold* $cell] && [string match BUF* [dict get $masters $cell]]} {
                if {$cell ni $removals} {
                    lappend removals $cell
                }
                puts [format "credit: %s (hold %.2f, setup %.2f ps): hold buffer %s taken out" $end $hold $slack $cell]
                break
            }
        }
    }
    return $removals
}

# rounds of timing and swaps; the swaps so far stand in the file swaps, which the sessions
# apply to the DEF before timing it. returns the number of swaps
proc credit_trim {def spef swaps {rounds 3}} {
    global credit_margin
    set chosen {}
    set handle [open $swaps w]
    close $handle
    for {set round 1} {$round <= $rounds + 1} {incr round} {
        lassign [credit_read [credit_time $def $spef $swaps round$round]] base swapped others barred
        set ::credit_others $others
        dict for {key value} $others {
            puts "credit: round $round, worst other end, $key: [lindex $value 0] at [lindex $value 1] ps"
        }
        set worst_hold 1e9
        set worst_setup 1e9
        set outside {}
        dict for {key slack} $base {
            lassign $key check end
            if {$check eq "hold"} {
                set worst_hold [expr {min($worst_hold, $slack)}]
            } else {
                set worst_setup [expr {min($worst_setup, $slack)}]
            }
            if {$slack < $credit_margin} {
                dict set outside $end 1
            }
        }
        puts [format "credit: round %d, %d swaps: worst credit hold %.2f ps, setup %.2f ps, %d ends under %.1f ps" \
            $round [dict size $chosen] $worst_hold $worst_setup [dict size $outside] $credit_margin]
        if {![dict size $outside] || $round > $rounds} break
        set added 0
        foreach end [lsort [dict keys $outside]] {
            if {![dict exists $base [list hold $end]] || ![dict exists $base [list setup $end]]} {
                error "credit: $end is timed at one corner only"
            }
            set hold [dict get $base [list hold $end]]
            set setup [dict get $base [list setup $end]]
            set candidates {}
            dict for {key slack} $swapped {
                lassign $key check e cell master
                if {$check ne "hold" || $e ne $end || ![dict exists $swapped [list setup $end $cell $master]]} continue
                if {[dict exists $barred [list $end $cell $master]]} continue
                set dh [expr {$slack - $hold}]
                set ds [expr {[dict get $swapped [list setup $end $cell $master]] - $setup}]
                lappend candidates [list $cell $master $dh $ds]
            }
            set pick {}
            set inside 0
            foreach margin [concat $credit_margin $::credit_floors] {
                if {$hold >= $margin && $setup >= $margin} {
                    set inside 1
                    break
                }
                set pick [credit_pick $hold $setup $candidates $margin]
                if {[llength $pick]} break
            }
            if {$inside} continue
            if {![llength $pick]} {
                puts [format "credit: %s (hold %.2f, setup %.2f ps): no swaps of up to three cells bring it inside" \
                    $end $hold $setup]
                continue
            }
            if {$margin != $credit_margin} {
                puts [format "credit: %s (hold %.2f, setup %.2f ps): inside %.1f ps at most" $end $hold $setup $margin]
            }
            foreach swap $pick {
                lassign $swap cell master
                dict set chosen $cell $master
                puts [format "credit: %s (hold %.2f, setup %.2f ps): %s to %s" $end $hold $setup $cell $master]
                incr added
            }
        }
        if {$added == 0} break
        set handle [open $swaps w]
        dict for {cell master} $chosen {
            puts $handle "$cell\t$master"
        }
        close $handle
    }
    # the swaps into this session's layout
    set block [ord::get_db_block]
    dict for {cell master} $chosen {
        if {[$block findInst $cell] eq "NULL"} {
            error "credit: no instance $cell"
        }
        replace_cell $cell $master
    }
    puts "credit: [dict size $chosen] threshold swaps on the credit paths"
    return [dict size $chosen]
}
