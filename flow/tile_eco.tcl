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

# written either way, so that the stages after it read one name
close $route_record
save_stage final_eco
write_verilog $build/final_eco.v
if {[catch {extract_for_timing $build/final_eco.spef} message]} {
    puts "eco: extraction refused ($message); timing below is estimated from global routes"
    estimate_parasitics -global_routing
}
stage_summary
