source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_stage final
set block [ord::get_db_block]
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}

# one line for each routing pass of the stage, routed or skipped, which the router DRC check reads
set route_record [open $build/eco_routes.txt w]
proc record_route {state report} {
    puts $::route_record "$state [file tail $report]"
    flush $::route_record
}

# parasitics of each corner from the sign-off extraction when its SPEF files are given
# (ECO_SPEF_DIR with slow.spef, typical.spef and fast.spef), else from the routing stage's
# extraction of this database. extracting here would drop the router's patches before the save
foreach role [dict keys $corner_tags] {
    if {[info exists ::env(ECO_SPEF_DIR)]} {
        read_spef -corner $role $::env(ECO_SPEF_DIR)/$role.spef
    } else {
        read_spef -corner $role $build/final.spef
    }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# threshold swaps, which keep every footprint and pin, so no wire changes: the flavours share
# one layout apart from the implant layers
proc swap_to_slvt {inst} {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
        return 0
    }
    replace_cell [$inst getName] ${stem}SL
    return 1
}

# cells between a credit port and its register, and the register. the credit window between
# setup at SS and hold at FF is a few ps wide, and these hold cells decide it. SLVT slows down
# least from FF to SS (a chain of six took 56 ps at FF and 104 at SS, against 66 and 154 as
# RVT and LVT), and the SLVT scan flop asks some 7 ps less setup at SS and 2 ps more hold at FF
set swapped 0
set seen {}
foreach bterm [$block getBTerms] {
    if {![string match credit_* [$bterm getName]]} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} continue
            dict set seen [$inst getName] 1
            incr swapped [swap_to_slvt $inst]
            if {[[$inst getMaster] isSequential]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts "eco: $swapped cells on the credit inputs made SLVT, [dict size $seen] reached"

# drivers of nets over the slew limit, which the repair below leaves alone
set drivers {}
with_output_to_variable violators {report_check_types -max_slew -violators}
foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
}
set swapped 0
foreach name [dict keys $drivers] {
    incr swapped [swap_to_slvt [$block findInst $name]]
}
puts "eco: [dict size $drivers] drivers of nets over the slew limit, $swapped made SLVT"

# nets still over the slew limit on the extracted wires get a buffer half way, which the
# routing stage's estimate on global routes did not ask for (one net read 181 ps there and
# 360 ps once routed, round a detour of 162 um for 95 um between its ends). only the new
# buffers move: every placed cell is locked around legalisation, and the router's incremental
# passes take the changed nets
source [file dirname [info script]]/slew_split.tcl
with_output_to_variable violators {report_check_types -max_slew -violators}
if {[regexp {VIOLATED} $violators]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set split [split_slow_nets 1.0 BUFx6f_ASAP7_75t_SL]
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_slew_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    record_route routed $build/eco_slew_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    global_connect
    # no extraction here, which would drop the router's patches: the repair below extracts
    # the changed wires itself
} else {
    record_route skipped $build/eco_slew_drc.rpt
}

# sign-off's extraction and the router's read the credit ends differently: on the layout of
# commit 8898184 sign-off read hold at FF 1.1 ps below the router (+1.3 against +2.4 ps), and
# setup at SS some 5 ps above it on the credit data ends (one end missed by 0.3 ps, where the
# router read -5.0). in this session their input delays are moved by about as much, so that
# the repair below balances the two as sign-off will read them. new buffers are SLVT for the
# reason above
set credit_ports [get_ports {credit_valid[*] credit_data[*]}]
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -min -3.0 $credit_ports
set_input_delay {*}$reference -max [expr {0.65 * $::period - 5.0}] $credit_ports
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
    puts "eco: setup and hold are met, nothing to change"
    record_route skipped $build/eco_drc.rpt
} elseif {[llength [info procs eco_repair]]} {
    # the flow's hooks may bring a routed repair of the router's own: repair on the extracted
    # wires, incremental routing and extraction, a round taken back when it loses
    # a setup margin of 3 ps: this session times the three corners together, and its port
    # budgets hang on the register nearest the mean arrival over all three, where sign-off
    # times one corner a session. on the layout with the slew splits, the drain outputs met
    # setup here (+5.5 ps worst) and missed by 0.9 ps in flat timing, one corner a session.
    # the repair writes no violation report, so the router passes once more over its wires
    # and writes one. on the layout of commit 7edf0d7 the margin of 3 ps left
    # u_bist_control.bist_fail_summary[3], at the end of 330 ps of repeated wire from the
    # spine, at -3.9 ps in OpenROAD's session and in flat timing alike, one corner a session,
    # so the margin is 8 ps
    set_routing_layers -signal M2-M7 -clock M4-M7
    eco_repair -setup_margin 8
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    record_route routed $build/eco_drc.rpt
    global_connect
    check_placement -verbose
} else {
    # only new and resized cells move: every placed cell is locked around legalisation
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    repair_timing -hold -hold_margin 5
    repair_timing -setup -setup_margin 0 -skip_last_gasp
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental

    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    record_route routed $build/eco_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}

# hold judged on OpenROAD's extraction, which is sign-off's, with the committed constraints:
# on the layout of the commit that brought the slew splits, this tool's extraction read hold at
# FF +5.2 ps at worst, and sign-off -0.3 ps on credit_data[313] (three hold buffers), so the
# ends that read below a margin of 1.5 ps there get hold repair, with every placed cell locked.
# the credit ends are left out of it: a hold buffer is too coarse for their window, and the
# threshold swaps below mend them as sign-off times them
proc open_extract {def spef} {
    global flow_dir
    set ::env(OPEN_DEF) $def
    set ::env(OPEN_SPEF) $spef
    exec {*}$::env(OPEN_EXTRACT_CMD) $flow_dir/open_extract.tcl >@ stdout 2>@ stderr
    foreach role [dict keys $::corner_tags] {
        read_spef -corner $role $spef
    }
}
set flow_dir [file dirname [info script]]
write_def $build/eco_open.def
open_extract $build/eco_open.def $build/eco_open.spef
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_input_delay {*}[at_mean_arrival clk] -min 100.0 $credit_ports
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_slack < 1.5} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin 1.5
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_hold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    record_route routed $build/eco_hold_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    write_def $build/eco_open.def
    open_extract $build/eco_open.def $build/eco_open.spef
} else {
    puts "eco: hold on OpenROAD's extraction is [format %.1f $hold_slack] ps away from the credit ends, nothing to change"
    record_route skipped $build/eco_hold_drc.rpt
}

read_sdc $::env(FLOW_SDC)

# the credit window, timed one corner and mode a session as sign-off times it. credit ends
# that miss setup with much hold to spare first lose a hold buffer; only the nets of the
# removed buffers are routed again
source $flow_dir/credit_trim.tcl
set removals [credit_unhold $build/eco_open.def $build/eco_open.spef]
puts "eco: [llength $removals] hold buffers taken out of credit paths"
if {[llength $removals]} {
    foreach name $removals {
        if {[$block findInst $name] eq "NULL"} {
            error "eco: no hold buffer $name"
        }
    }
    remove_fillers
    global_route -start_incremental
    remove_buffers {*}$removals
    global_route -end_incremental
    detailed_route -output_drc $build/eco_unhold_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    record_route routed $build/eco_unhold_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    write_def $build/eco_open.def
    open_extract $build/eco_open.def $build/eco_open.spef
    read_sdc $::env(FLOW_SDC)
} else {
    record_route skipped $build/eco_unhold_drc.rpt
}
credit_trim $build/eco_open.def $build/eco_open.spef $build/credit_swaps.tsv
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# nets over the slew limit as sign-off reads them, in OpenROAD sessions at SS in func and
# shift on the DEF with the swaps, get a buffer half way. this session's delay calculation
# reads long nets faster than OpenROAD's on the same parasitics: a net of the scan enable tree
# from the spine to the north band read 0.291 ns here and 0.349 ns there and at sign-off,
# against 0.32 (the layout with M7 straps every 5.4 um), so the split above, on this
# session's reading, missed it
proc slew_pins {def spef} {
    global build flow_dir
    set loads [dict create]
    set script "fail=0
"
    foreach mode {func shift} {
        set env [list PLATFORM_DIR=$::env(PLATFORM_DIR) CW_DEF=$def CW_SPEF=$spef CW_CORNER=SS \
            CW_MODE=$mode CW_SDC=$::env(FLOW_SDC) \
            CW_TILE_LEF=$::env(TILE_LEF) CW_TILE_LIB_DIR=[file dirname $::env(TILE_LIB)] \
            CW_SLEW_OUT=$build/eco_slew_$mode.tsv]
        file delete $build/eco_slew_$mode.tsv
        append script "( env $env $::env(CREDIT_WINDOW_CMD) $flow_dir/credit_window.tcl > $build/eco_slew_$mode.log 2>&1 ) &\n"
    }
    append script "wait -n || fail=1\nwait -n || fail=1\nexit \$fail\n"
    if {[catch {exec bash -c $script} message]} {
        error "eco: a slew session failed ($message)"
    }
    foreach mode {func shift} {
        set handle [open $build/eco_slew_$mode.tsv]
        set lines [split [read $handle] "\n"]
        close $handle
        if {![string match "# slew:*" [lindex $lines 0]]} {
            error "eco: $build/eco_slew_$mode.tsv is no slew table"
        }
        foreach line [lrange $lines 1 end] {
            if {$line eq ""} continue
            lassign [split $line "\t"] name slew limit
            set pin [get_pins -quiet $name]
            if {$pin eq "" || $slew eq "" || $limit eq ""} {
                error "eco: unread slew line in $build/eco_slew_$mode.tsv: $line"
            }
            if {[get_property $pin direction] ne "input"} continue
            set net [get_full_name [get_nets -of_objects $pin]]
            if {![dict exists $loads $net] || $name ni [dict get $loads $net]} {
                dict lappend loads $net $name
            }
        }
    }
    return $loads
}
# a net driven by a tile pin gets its buffer just outside the tile, toward its loads: on the
# layout of b7fbb5f the tiles' output cells drove 80 to 100 um of wire to spine registers at
# 342 to 422 ps, along the tile's edge, where no point half way lay off the tiles. nets it
# places are taken off split_left
proc split_at_tiles {loads left buffer} {
    set block [ord::get_db_block]
    set dbu [expr {double([$block getDefUnits])}]
    set split 0
    set still {}
    foreach net_name $left {
        set net [$block findNet $net_name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "" || ![[[$driver getInst] getMaster] isBlock]} {
            lappend still $net_name
            continue
        }
        set pin_names [dict get $loads $net_name]
        lassign [$driver getAvgXY] ok dx dy
        set dx [expr {$dx / $dbu}]
        set dy [expr {$dy / $dbu}]
        set lx 0.0
        set ly 0.0
        foreach name $pin_names {
            lassign [[$block findITerm $name] getAvgXY] ok x y
            set lx [expr {$lx + $x / $dbu / [llength $pin_names]}]
            set ly [expr {$ly + $y / $dbu / [llength $pin_names]}]
        }
        set length [expr {hypot($lx - $dx, $ly - $dy)}]
        set spot {}
        for {set step 3.0} {$step < 0.5 * $length} {set step [expr {$step + 2.0}]} {
            set x [expr {$dx + $step / $length * ($lx - $dx)}]
            set y [expr {$dy + $step / $length * ($ly - $dy)}]
            if {[off_macros $x $y]} {
                set spot [list $x $y]
                break
            }
        }
        # a line that runs along the tile's edge: the corner of an L below or beside the pin
        if {![llength $spot]} {
            foreach corner [list [list $dx $ly] [list $lx $dy]] {
                if {[off_macros {*}$corner]} {
                    set spot $corner
                    break
                }
            }
        }
        if {![llength $spot]} {
            lappend still $net_name
            continue
        }
        insert_buffer -buffer_cell $buffer -load_pins $pin_names -location $spot \
            -buffer_name slew_split -net_name slew_split
        incr split
    }
    set ::split_left $still
    return $split
}

write_def $build/eco_slew.def
set slow [slew_pins $build/eco_slew.def $build/eco_open.spef]
if {[dict size $slow]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set split [split_loads $slow BUFx6f_ASAP7_75t_SL]
    set split [expr {$split + [split_at_tiles $slow $::split_left BUFx6f_ASAP7_75t_SL]}]
    puts "eco: [dict size $slow] nets over the slew limit in OpenROAD's reading, $split split, [llength $::split_left] left: $::split_left"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_slew2_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    record_route routed $build/eco_slew2_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    global_connect
    check_placement -verbose

    # the splits read again as sign-off reads them, on their routed wires: a buffer that still
    # drives a net over the limit becomes the kit's strongest buffer, and only it moves
    write_def $build/eco_slew.def
    open_extract $build/eco_slew.def $build/eco_slew.spef
    set slow [slew_pins $build/eco_slew.def $build/eco_slew.spef]
    set drivers {}
    dict for {net_name pin_names} $slow {
        foreach iterm [[$block findNet $net_name] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                dict set drivers [[$iterm getInst] getName] 1
            }
        }
    }
    puts "eco: [dict size $slow] nets over the slew limit after the splits, [dict size $drivers] driven by a buffer"
    if {[dict size $drivers]} {
        remove_fillers
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $drivers [$inst getName]]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        global_route -start_incremental
        foreach name [dict keys $drivers] {
            replace_cell $name BUFx24_ASAP7_75t_SL
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        global_route -end_incremental
        detailed_route -output_drc $build/eco_slew3_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
        record_route routed $build/eco_slew3_drc.rpt
        filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
        global_connect
        check_placement -verbose
    } else {
        record_route skipped $build/eco_slew3_drc.rpt
    }
    file delete $build/eco_slew.spef
} else {
    puts "eco: no net over the slew limit in OpenROAD's reading"
    record_route skipped $build/eco_slew2_drc.rpt
    record_route skipped $build/eco_slew3_drc.rpt
}
file delete $build/eco_slew.def

# written either way, so that the stages after it read one name. the stage's SPEF is
# OpenROAD's extraction of the final DEF, as sign-off's
close $route_record
save_stage final_eco
write_verilog $build/final_eco.v
open_extract $build/final_eco.def $build/final_eco.spef

# the flat window on the final wires; its swaps change no wire, so the SPEF stands
source $flow_dir/flat_trim.tcl
set flat_swaps [flat_trim [file normalize $build/final_eco.spef] $build/flat_swaps.tsv]
puts "eco: $flat_swaps cells made SLVT for flat timing"
if {$flat_swaps} {
    save_stage final_eco
    write_verilog $build/final_eco.v
}
stage_summary
