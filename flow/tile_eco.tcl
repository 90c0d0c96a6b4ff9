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
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
    puts "eco: setup and hold are met, nothing to change"
    record_route skipped $build/eco_drc.rpt
} elseif {[llength [info procs eco_repair]]} {
    # the flow's hooks may bring a routed repair of the router's own: repair on the extracted
    # wires, incremental routing and extraction, a round taken back when it loses. it writes
    # no violation report, so the router passes once more over its wires and writes one
    set_routing_layers -signal M2-M6 -clock M4-M6
    eco_repair
    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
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

    detailed_route -output_drc $build/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
    record_route routed $build/eco_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}

# clock pins over 54 ps at TT, against the specification's 60 ps. the slew of a leaf net here
# is its wire's: 64 registers spread over 43 by 41 um behind a BUFx24 read 90 ps at every
# corner (the layout of commit 1da5ac9). such a leaf gets a second buffer of its master,
# driven from the same net, for the half of its registers farther from the first, so that
# both halves keep the clock's arrival
proc split_leaf {net_name index} {
    set block [ord::get_db_block]
    set net [$block findNet $net_name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || [llength $sinks] < 4} {
        return 0
    }
    set source [$driver getInst]
    set input [[$source findITerm A] getNet]
    lassign [$driver getAvgXY] ok dx dy

    # halves along the longer side of the leaf
    set xs {}
    set ys {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] ok x y
        lappend xs $x
        lappend ys $y
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keys [expr {$width >= $height ? $xs : $ys}]
    set order [lsort -real -indices $keys]
    set half [expr {[llength $order] / 2}]
    set low [lmap i [lrange $order 0 [expr {$half - 1}]] { lindex $sinks $i }]
    set high [lmap i [lrange $order $half end] { lindex $sinks $i }]
    set key [expr {$width >= $height ? $dx : $dy}]
    set far [expr {abs($key - [lindex $keys [lindex $order 0]]) > abs($key - [lindex $keys [lindex $order end]]) ? $low : $high}]

    set cx 0
    set cy 0
    foreach iterm $far {
        lassign [$iterm getAvgXY] ok x y
        set cx [expr {$cx + $x / [llength $far]}]
        set cy [expr {$cy + $y / [llength $far]}]
    }
    set clone [odb::dbInst_create $block [$source getMaster] clock_split_$index]
    $clone setLocation [expr {int($cx)}] [expr {int($cy)}]
    $clone setPlacementStatus PLACED
    set branch [odb::dbNet_create $block clock_split_net_$index]
    $branch setSigType CLOCK
    [$clone findITerm A] connect $input
    [$clone findITerm Y] connect $branch
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
    }
    return 1
}

set_max_transition 54 -clock_path [get_clocks clk]
with_output_to_variable violators {report_check_types -max_slew -violators -scene typical}
read_sdc $::env(FLOW_SDC)
set leaves {}
foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin lib_pin_name] ni {CLK clk}} continue
    dict set leaves [get_full_name [get_nets -of_objects $pin]] 1
}
if {[dict size $leaves]} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    set split 0
    foreach name [dict keys $leaves] {
        incr split [split_leaf $name $split]
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $build/eco_clock_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
    record_route routed $build/eco_clock_drc.rpt
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    global_connect
    check_placement -verbose
    puts "eco: [dict size $leaves] clock leaves over 54 ps at TT, $split split: [dict keys $leaves]"
} else {
    puts "eco: no clock leaf over 54 ps at TT"
    record_route skipped $build/eco_clock_drc.rpt
}

# written either way, so that the stages after it read one name
close $route_record
save_stage final_eco
write_verilog $build/final_eco.v
if {[catch {extract_for_timing $build/final_eco.spef} message]} {
    puts "eco: extraction refused ($message); timing below is estimated from global routes"
    estimate_parasitics -global_routing
}
stage_summary
