source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan_stitch.tcl
load_design place

set block [ord::get_db_block]
set chain_count [scan_port_count]

# tile chain lengths as the tile's own stitching wrote them
set tile_lengths [dict create]
set table [open [file join [file dirname $::env(TILE_LEF)] scan_chains.tsv]]
gets $table
while {[gets $table line] >= 0} {
    dict set tile_lengths [lindex $line 0] [lindex $line 1]
}
close $table

# which tile scan input each port reaches in the netlist; those ports lead into a tile chain
set tile_inputs [dict create]
set tile_flops 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    foreach load [net_loads [[$block findBTerm scan_in\[$chain\]] getNet] 32] {
        if {[[[$load getInst] getMaster] isBlock]} {
            dict set tile_inputs $chain $load
            incr tile_flops [dict get $tile_lengths [pin_index $load]]
        }
    }
}

set flops [scan_flops]
set elements [chain_elements $flops [synchronizer_pairs $flops]]

# every chain gets the same share of all flops, within one; a chain through a tile takes
# the rest of its share from the top's own flops
set total [expr {[llength $flops] + $tile_flops}]
puts "scan: [llength $flops] top flops, $tile_flops tile flops, [dict size $tile_inputs] chains through tiles"
set tile_anchors {}
set top_anchors {}
set top_share 0
set ends [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set start [box_centre [$block findBTerm scan_in\[$chain\]]]
    if {[dict exists $tile_inputs $chain]} {
        set input [dict get $tile_inputs $chain]
        set length [expr {$length - [dict get $tile_lengths [pin_index $input]]}]
        set end [box_centre $input]
        lappend tile_anchors [list $chain {*}$end $length]
    } else {
        set end [box_centre [$block findBTerm scan_out\[$chain\]]]
        lappend top_anchors [list $chain {*}$end $length]
        incr top_share $length
    }
    dict set ends $chain [list $start $end]
}

# the chains without a tile take the flops farthest from every tile pin, so that the
# segments of the tile chains stay beside their tiles
set pins [lsort -unique [lmap anchor $tile_anchors {lrange $anchor 1 2}]]
set ranked {}
foreach element $elements {
    set nearest [tcl::mathfunc::min {*}[lmap pin $pins {manhattan [lrange $element 1 2] $pin}]]
    lappend ranked [list {*}$element $nearest]
}
set far {}
set near {}
set taken 0
foreach element [lsort -integer -decreasing -index 3 $ranked] {
    if {$taken < $top_share} {
        lappend far [lrange $element 0 2]
        incr taken [element_weight $element]
    } else {
        lappend near [lrange $element 0 2]
    }
}

# each tile's chains share one spot at its pins: the near flops go to the spots by distance,
# then each tile's share is cut into sectors around its pins
set spots [dict create]
foreach anchor $tile_anchors {
    set key [[dict get $tile_inputs [lindex $anchor 0]] getInst]
    dict lappend spots $key $anchor
}
set spot_list {}
dict for {key members} $spots {
    set share 0
    foreach anchor $members {
        incr share [lindex $anchor 3]
    }
    lappend spot_list [list $key {*}[lrange [lindex $members 0] 1 2] $share]
}
set regions [partition_elements $far $top_anchors]
dict for {key members} [assign_to_spots $near $spot_list] {
    set regions [dict merge $regions [partition_elements $members [dict get $spots $key]]]
}

# the top segment, then a lockup latch on the top clock into the tile chain, then the port
set chains [dict create]
set lengths [dict create]
set dbu [$block getDefUnits]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lassign [dict get $ends $chain] start end
    if {[dict exists $tile_inputs $chain]} {
        set input [dict get $tile_inputs $chain]
        set old [$input getNet]
        $input disconnect
        remove_dead_repeaters $old
    }
    set ordered [order_elements [dict get $regions $chain] $start $end]
    set net [link_flops $ordered [scan_input_net scan_in\[$chain\]]]
    set length [llength $ordered]
    if {[dict exists $tile_inputs $chain]} {
        set last [lindex $ordered end]
        set latch_net [lockup_latch scan_lockup_$chain $net [[$last findITerm CLK] getNet] [box_centre $input]]
        $input connect $latch_net

        set tile [$input getInst]
        set index [pin_index $input]
        set net [output_net $tile scan_out\[$index\]]
        incr length [dict get $tile_lengths $index]
        puts [format "scan: chain %d, %d top flops, then %s chain %d, %d flops in all, %.0f um of wire by Manhattan distance" \
            $chain [llength $ordered] [$tile getName] $index $length [expr {[path_length $ordered $start $end] / double($dbu)}]]
    } else {
        puts [format "scan: chain %d, %d top flops, %.0f um of wire by Manhattan distance" \
            $chain $length [expr {[path_length $ordered $start $end] / double($dbu)}]]
    }
    drive_scan_output scan_out\[$chain\] $net
    dict set chains $chain $ordered
    dict set lengths $chain $length
}

# buffers on the long scan wires (port to chain, tile to port), then legal places for them
# and for the latches
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/scan_electrical.txt

write_chain_table $build/scan_chains.tsv $chains $lengths
save_stage scan
write_verilog $build/scan.v
