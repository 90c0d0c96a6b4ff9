source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl
load_design place

set block [ord::get_db_block]
set chain_count [scan_port_count]
set flops [scan_flops]
set elements [chain_elements $flops [synchronizer_pairs $flops]]

# lengths differ by one flop at most
set anchors {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {[llength $flops] / $chain_count + ($chain < [llength $flops] % $chain_count)}]
    lappend anchors [list $chain {*}[box_centre [$block findBTerm scan_in\[$chain\]]] $length]
}
set regions [partition_elements $elements $anchors halves]

# each chain from its scan input to its scan output
set chains [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set start [box_centre [$block findBTerm scan_in\[$chain\]]]
    set end [box_centre [$block findBTerm scan_out\[$chain\]]]
    set ordered [order_elements [dict get $regions $chain] $start $end]
    set last_net [link_flops $ordered [scan_input_net scan_in\[$chain\]]]
    drive_scan_output scan_out\[$chain\] $last_net
    dict set chains $chain $ordered
    dict set lengths $chain [llength $ordered]
    puts [format "scan: chain %d, %d flops, %.0f um of wire by Manhattan distance" $chain [llength $ordered] \
        [expr {[path_length $ordered $start $end] / double([$block getDefUnits])}]]
}

# buffers on the long scan wires (port to chain, chain to port), then legal places for them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/scan_electrical.txt

write_chain_table $build/scan_chains.tsv $chains $lengths
save_stage scan
write_verilog $build/scan.v
