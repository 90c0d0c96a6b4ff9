# the credit window of the top, timed as sign-off times it: one corner and one mode a session
# in OpenROAD, with the inputs read in sign-off's order, so that the port budgets hang on the
# register that sign-off's session picks. the place-and-route tool's sessions time the three
# corners together, and there the budgets hung on another register: on the layout of commit
# 3ff25f9 before its hold repair, such a session read the worst setup at SS as -3.7 ps, and
# this one +3.5 ps (runs/credit_window.rst)
#
# for every credit end (the D pin of a register that a credit port reaches) the session writes
# its slack (setup at SS, hold at FF) and, for every cell that leads only to that
# end and for the end's register, its slack with the cell swapped to each other threshold
# flavour (for the register also the worst slack at its other pins). swaps keep the footprint
# and every pin, so no wire changes
set platform $::env(PLATFORM_DIR)
set corner $::env(CW_CORNER)
set mode $::env(CW_MODE)
set role [dict get {SS slow TT typical FF fast} $corner]
set check [dict get {SS max FF min} $corner]

foreach vt {RVT LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
}
read_liberty $::env(CW_TILE_LIB_DIR)/pcs_tile_$role.lib
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_lef $::env(CW_TILE_LEF)
read_def $::env(CW_DEF)
set block [ord::get_db_block]

# swaps of an earlier round
set applied 0
if {[info exists ::env(CW_SWAPS)] && $::env(CW_SWAPS) ne ""} {
    set handle [open $::env(CW_SWAPS)]
    foreach line [split [read $handle] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lassign [split $line "\t"] name master
        if {[$block findInst $name] eq "NULL"} {
            error "credit_window: no instance $name to swap"
        }
        replace_cell $name $master
        incr applied
    }
    close $handle
}
puts "credit_window: $applied swaps applied"

# parasitics, constraints and the parasitics again, in the order in which sign-off reads them
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CW_SPEF)] 1]
read_spef $::env(CW_SPEF)
sta::set_path_divider /
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(CW_SDC)
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CW_SPEF)] 1]
read_spef $::env(CW_SPEF)
sta::set_path_divider /

# with CW_SLEW_OUT, the session writes the pins over their slew limit (pin, slew and limit in
# ps, as sign-off reads them) and ends there
if {[info exists ::env(CW_SLEW_OUT)]} {
    with_output_to_variable violators {report_check_types -max_slew -violators}
    set handle [open $::env(CW_SLEW_OUT) w]
    puts $handle "# slew: corner $corner, mode $mode, $applied swaps applied"
    set count 0
    foreach line [split $violators "\n"] {
        if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \(VIOLATED\)} $line -> pin limit slew]} {
            puts $handle "$pin\t$slew\t$limit"
            incr count
        } elseif {[regexp {VIOLATED} $line]} {
            error "credit_window: unread slew line: $line"
        }
    }
    close $handle
    puts "credit_window: $count pins over their slew limit, wrote $::env(CW_SLEW_OUT)"
    exit
}

# the credit ends and the cells that lead only to one of them
proc flavours {master} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem vt]} {
        return {}
    }
    lmap other {R L SL} { if {$other eq $vt} continue; string cat $stem $other }
}
set ends {}
set feeds {}
foreach bterm [$block getBTerms] {
    if {![string match credit_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            if {[$master isSequential]} {
                if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "D"} {
                    dict set ends "[$inst getName]/D" [$inst getName]
                }
                continue
            }
            dict lappend feeds [$inst getName] $iterm
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# each end's own chain: walk back from the D pin through cells with one load, and on through
# those with one input. the register's own flavour is tried below, with its other pins
proc chain {end_inst} {
    global block
    set cells {}
    set inst [$block findInst $end_inst]
    set iterm [$inst findITerm D]
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} break
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} break
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal]} {
                lappend inputs $other
            }
        }
        lappend cells [$inst getName]
        # a cell of several inputs (a register's enable or reset gate) leads only to this end
        # too, so all its paths are this end's; the walk stops there
        if {[llength $inputs] != 1} break
        set iterm [lindex $inputs 0]
    }
    return $cells
}

# the slack at the register's pins other than D and its clock (through its output, and at its
# scan inputs), the worst of them, or 1e9 where none is timed in this mode
proc register_rest {name} {
    global check
    set worst 1e9
    foreach pin [get_pins $name/*] {
        if {[get_property $pin lib_pin_name] in {D CLK}} continue
        set value [get_property $pin [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
        if {$value eq "" || $value eq "INF" || abs($value) > 1e6} continue
        set worst [expr {min($worst, $value)}]
    }
    return [format %.4f $worst]
}

proc end_slack {pin} {
    global check
    set value [get_property [get_pins $pin] [expr {$check eq "max" ? "slack_max" : "slack_min"}]]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
        error "credit_window: no $check slack at $pin"
    }
    return [format %.4f $value]
}

if {[info exists ::env(CW_REPORT)]} {
    puts "credit_window: reference [at_mean_arrival clk]"
    report_checks -path_delay $check -through [get_pins $::env(CW_REPORT)] -fields {slew cap input} -digits 4
}
set handle [open $::env(CW_OUT) w]
puts $handle "# credit window: corner $corner, mode $mode, check $check, [dict size $ends] ends, $applied swaps applied"
set tried 0
foreach end [lsort [dict keys $ends]] {
    set base [end_slack $end]
    puts $handle "end\t$end\t$base"
    foreach name [chain [dict get $ends $end]] {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        foreach other [flavours $master] {
            replace_cell $name $other
            puts $handle "swap\t$end\t$name\t$master\t$other\t[end_slack $end]"
            replace_cell $name $master
            incr tried
        }
    }
    # the register's own flavour moves its setup and hold times against each other: on the
    # layout of commit 29a2e6f with M7 straps every 5.4 um, an SDFHx3 from SLVT to LVT gave an
    # end 1.4 ps of hold at FF for 1.0 ps of setup at SS, where a path cell's swap costs four
    # times as much setup as it gives hold. its other pins' worst slack goes along, so that a
    # swap that spoils the register's other paths is not taken
    set register [dict get $ends $end]
    set master [[[$block findInst $register] getMaster] getName]
    foreach other [flavours $master] {
        replace_cell $register $other
        puts $handle "swap\t$end\t$register\t$master\t$other\t[end_slack $end]\t[register_rest $register]"
        replace_cell $register $master
        incr tried
    }
}
puts $handle "worst\t[format %.4f [sta::time_sta_ui [sta::worst_slack_cmd $check]]]"
# the worst end that is no credit end, for the rest of the layout
set other ""
foreach path [find_timing_paths -path_delay $check -group_path_count 1000 -sort_by_slack] {
    set pin [get_full_name [$path pin]]
    if {![dict exists $ends [string map {[ \\[ ] \\]} $pin]]} {
        set other "other\t$pin\t[format %.4f [sta::time_sta_ui [$path slack]]]"
        break
    }
}
if {$other eq ""} {
    error "credit_window: the 1000 worst ends are all credit ends"
}
puts $handle $other
close $handle
puts "credit_window: [dict size $ends] credit ends, $tried swaps tried, wrote $::env(CW_OUT)"
