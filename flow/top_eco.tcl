source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_stage final
set block [ord::get_db_block]
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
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

# sign-off's extraction reads the north clock branch about 4% slower than the router's does.
# on the credit registers that took some 10 ps of hold at FF and gave about 5 ps of setup at
# SS. in this session their input delays are moved by as much, so that the repair below
# balances the two as sign-off will read them. new buffers are SLVT for the reason above
set credit_ports [get_ports {credit_valid[*] credit_data[*]}]
set reference [at_mean_arrival clk]
set_input_delay {*}$reference -min -10.0 $credit_ports
set_input_delay {*}$reference -max [expr {0.65 * $::period - 5.0}] $credit_ports
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_L}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]

if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
    puts "eco: setup and hold are met, nothing to change"
} elseif {[llength [info procs eco_repair]]} {
    # the flow's hooks may bring a routed repair of the router's own: repair on the extracted
    # wires, incremental routing and extraction, a round taken back when it loses
    set_routing_layers -signal M2-M7 -clock M4-M7
    eco_repair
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
    filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
    check_placement -verbose
}

# written either way, so that the stages after it read one name
save_stage final_eco
write_verilog $build/final_eco.v
if {[catch {extract_for_timing $build/final_eco.spef} message]} {
    puts "eco: extraction refused ($message); timing below is estimated from global routes"
    estimate_parasitics -global_routing
}
stage_summary
