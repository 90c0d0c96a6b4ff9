# threshold swaps on the top's cells of paths that flat timing across both levels reads close
# to a miss. a flat session counts an output's budget from the reference register's early
# arrival, with reconvergence credited, where this session and sign-off count it from the late
# one: on the layout of commit 9fbd7f5 drain_data[822] read -8.5 ps flat and +36.8 ps in an
# OpenROAD session from the same launch. so the chip is timed here as the flat timing check
# times it (scripts/flat_session.tcl, one corner and mode a session, with the routed tile's
# netlist and parasitics), the top's cells on setup paths within 2 ps are made SLVT (paths
# from the credit inputs aside), and a swap is taken back where flat hold then comes within
# 1.5 ps. swaps keep every footprint and wire
#
# FLAT_WINDOW_CMD: the command line for the flat sessions
# FLAT_TILE_NETLIST_SRC, TILE_SPEF: the routed tile's netlist and parasitics

set flat_dir [file dirname [file normalize [info script]]]
set flat_setup_margin 2.0
set flat_hold_margin 1.5
set flat_setup_sessions {SS func SS bist SS shift}
set flat_hold_sessions {SS func SS bist SS shift FF func FF bist FF shift}

# the sessions' own copies of the netlists leave out cells without connections (fill, taps,
# decap), which have no timing view
proc flat_netlist {source copy} {
    set input [open $source]
    set output [open $copy w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*[A-Za-z_][A-Za-z0-9_]*\s+\S+\s*\(\s*\)\s*;\s*$} $line]} continue
        puts $output $line
    }
    close $input
    close $output
}

# the sessions three at a time, two threads each; one that fails stops the stage
proc flat_time {spef check sessions tag} {
    global build flat_dir
    set out $build/flat_window
    set script "fail=0\nrunning=0\n"
    set tables {}
    foreach {corner mode} $sessions {
        set table $out/${tag}_${check}_${corner}_$mode.tsv
        file delete $table
        set env [list PLATFORM_DIR=$::env(PLATFORM_DIR) FLAT_MODE=$mode FLAT_CORNER=$corner \
            FLAT_OUT=$out FLAT_TOP=quenda_pcs FLAT_TILE=pcs_tile FLAT_THREADS=2 \
            FLAT_TOP_NETLIST=$out/top.v FLAT_TILE_NETLIST=$out/tile.v FLAT_TOP_SPEF=$spef \
            FLAT_TILE_SPEF=[file normalize $::env(TILE_SPEF)] FLAT_SDC=[file normalize $::env(FLOW_SDC)] \
            FLAT_SESSION_SCRIPT=[file normalize $flat_dir/../scripts/flat_session.tcl] \
            FLAT_WINDOW_CHECK=$check FLAT_WINDOW_OUT=$table \
            FLAT_WINDOW_MARGIN=[dict get [list setup $::flat_setup_margin hold $::flat_hold_margin] $check]]
        append script "( env $env $::env(FLAT_WINDOW_CMD) $flat_dir/flat_window.tcl > [file rootname $table].log 2>&1 ) &\n"
        append script "running=\$((running + 1))\n"
        append script "if \[ \$running -ge 3 \]; then wait -n || fail=1; running=\$((running - 1)); fi\n"
        lappend tables $table
    }
    append script "while \[ \$running -gt 0 \]; do wait -n || fail=1; running=\$((running - 1)); done\nexit \$fail\n"
    if {[catch {exec bash -c $script} message]} {
        foreach table $tables {
            if {![file exists $table]} {
                puts "flat window: [file tail $table] was not written; its log ends:"
                catch {puts [exec tail -n 20 [file rootname $table].log]}
            }
        }
        error "flat window: a session failed ($message)"
    }

    # {end slack cells} of every session
    set ends {}
    foreach table $tables {
        set handle [open $table]
        set lines [split [read $handle] "\n"]
        close $handle
        if {![string match "# flat $check *" [lindex $lines 0]]} {
            error "flat window: $table is no flat $check table"
        }
        foreach line [lrange $lines 1 end] {
            if {$line eq ""} continue
            set fields [split $line "\t"]
            if {[llength $fields] != 4 || [lindex $fields 0] ne "end" || ![string is double -strict [lindex $fields 2]]} {
                error "flat window: unread line in $table: $line"
            }
            lappend ends [lrange $fields 1 3]
        }
    }
    return $ends
}

proc flat_trim {spef record} {
    global build
    set block [ord::get_db_block]
    file mkdir $build/flat_window
    flat_netlist $::env(FLAT_TILE_NETLIST_SRC) $build/flat_window/tile.v
    set original {}
    set barred {}
    set handle [open $record w]
    puts $handle "# round\taction\tcell\tmaster\tslack_ps\tend"

    for {set round 1} {$round <= 3} {incr round} {
        write_verilog $build/flat_window/top_full.v
        flat_netlist $build/flat_window/top_full.v $build/flat_window/top.v
        set swapped {}
        set near 0
        foreach end [flat_time $spef setup $::flat_setup_sessions round$round] {
            lassign $end name slack cells
            incr near
            foreach cell $cells {
                if {[dict exists $barred $cell] || [dict exists $original $cell]} continue
                set inst [$block findInst $cell]
                if {$inst eq "NULL"} {
                    error "flat window: no cell $cell in the layout"
                }
                set master [[$inst getMaster] getName]
                if {[swap_to_slvt $inst]} {
                    dict set original $cell $master
                    dict set swapped $cell 1
                    puts $handle "$round\tslvt\t$cell\t$master\t$slack\t$name"
                }
            }
        }
        puts "flat window: round $round, $near setup ends within $::flat_setup_margin ps, [dict size $swapped] cells made SLVT"
        if {![dict size $swapped]} break

        # hold after the swaps; a swapped cell on a path that comes within the hold margin goes back
        write_verilog $build/flat_window/top_full.v
        flat_netlist $build/flat_window/top_full.v $build/flat_window/top.v
        set restored 0
        foreach end [flat_time $spef hold $::flat_hold_sessions round$round] {
            lassign $end name slack cells
            foreach cell $cells {
                if {![dict exists $swapped $cell]} continue
                replace_cell [[$block findInst $cell] getName] [dict get $original $cell]
                puts $handle "$round\tback\t$cell\t[dict get $original $cell]\t$slack\t$name"
                dict unset swapped $cell
                dict unset original $cell
                dict set barred $cell 1
                incr restored
            }
        }
        puts "flat window: round $round, $restored swaps taken back for hold"
    }
    close $handle
    file delete $build/flat_window/top_full.v
    return [dict size $original]
}
