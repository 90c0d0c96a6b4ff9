source [file dirname [info script]]/corners.tcl
set ::clock_tree_built 1
load_stage cts
set_wire_rc -clock -layer M5

# signals and clocks up to M7, the only layer over the tiles. M8 and M9 carry power alone
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

source [file dirname [info script]]/slew_split.tcl

global_route -congestion_report_file $build/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on global routes, then the routes of the cells that moved. no electrical repair
# here: at this top it buffered some 76,000 nets over and into the tiles for sharper edges,
# which no limit of the constraints asks for, and setup came out worse for it
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
repair_shift_hold 5
# nets near the slew limit on global routes get a buffer half way (flow/slew_split.tcl)
split_slow_nets 0.9 BUFx6f_ASAP7_75t_L
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
stage_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/groute_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/groute_hold_paths.txt
save_stage groute

# the technology has no antenna rules, so this finds nothing unless the rules change
set antenna_nets [check_antennas]
puts "route: $antenna_nets nets break antenna rules on global routes"

detailed_route -output_drc $build/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# every row filled, fill cells on the supplies. the partial blockages that kept room for
# hold cells beside the memories go first, since fill skips them and leaves n-wells with no tap
foreach reserve [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $reserve
}
filler_placement {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# the database and netlist are written before extraction, which drops the router's patches
save_stage final
write_verilog $build/final.v

# a layout with shorts is refused by extraction; its timing is then told from the global
# routes, and the log says so
if {[catch {extract_for_timing $build/final.spef} message]} {
    puts "route: extraction refused ($message); timing below is estimated from global routes"
    estimate_parasitics -global_routing
}
stage_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.txt
source [file dirname [info script]]/../scripts/clock_report.tcl
clock_report $build/final_clock.txt
