source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../scripts/clock_report.tcl
load_stage scan

set block [ord::get_db_block]

# clock wires are estimated on M5, where the tree is routed, and not at the platform's
# average over all layers, which has over twice the resistance
set_wire_rc -clock -layer M5

# the memories' clock pins leave the tree while it is built, which would otherwise balance
# them against the registers
set memory_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {clk rclk wclk}} {
            lappend memory_clock_pins $term
            $term disconnect
        }
    }
}
puts "cts: [llength $memory_clock_pins] memory clock pins off the tree"

# an SLVT tree with a slew limit of 70 ps at the slow corner, which keeps the typical one
# under the specification's 60 ps. a limit of 50 and LVT buffers gave the top 27 levels and
# 150 ps more insertion delay, and 5% derates take a tenth of it from every window. a skew
# limit comes from the flow's hooks where the tree builder takes one
set tree_limits {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
set_max_transition 70 -clock_path [get_clocks clk]
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL {*}$tree_limits

# the memories are clocked from the clock port on a short tree of their own: a buffer at
# their centre, then one buffer 3 um off each clock pin. their edge then comes well before
# that of the registers around them (about 50 ps at the slow corner), and that is wanted
# here. the 50 ps of hold at the memory inputs then needs no delay cells, where hung on the
# register tree the memories took some 2,000 of them in the channels; the read path (218 ps
# clock to output) gains, and the write path from the input registers is short
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set port_net [[$block findBTerm clk] getNet]
set names {}
set sum_x 0.0
set sum_y 0.0
foreach term $memory_clock_pins {
    $term connect $port_net
    lappend names [[$term getInst] getName]/[[$term getMTerm] getName]
    lassign [$term getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre [list [expr {$sum_x / [llength $names] / $dbu}] [expr {$sum_y / [llength $names] / $dbu}]]
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $names -location $centre \
    -buffer_name clkbuf_memory_trunk -net_name clknet_memory_trunk
foreach term $memory_clock_pins {
    set inst [$term getInst]
    lassign [$term getAvgXY] found x y
    set step [expr {[$inst getOrient] eq "MY" ? 3.0 : -3.0}]
    set location [list [expr {$x / double($dbu) + $step}] [expr {$y / double($dbu)}]]
    set label [string map {. _} [$inst getName]]_[[$term getMTerm] getName]
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins [list [$inst getName]/[[$term getMTerm] getName]] \
        -location $location -buffer_name clkbuf_memory_$label -net_name clknet_memory_$label
}

# scan enable: placement left its port without a buffer, since the constraints hold it at 0
# outside shift. the port gets two in a row, which also give the enable at every scan flop
# the hold that shift needs (a single one left six flops 8 ps short at sign-off), and the
# flops that still hang on them a third. all are kept from repairs
set block [ord::get_db_block]
set port_buffer [insert_buffer -net [[[$block findBTerm scan_en] getNet] getName] \
    -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_delay]
set output [[$block findInst [get_full_name $port_buffer]] findITerm Y]
set delay_buffer [insert_buffer -net [[$output getNet] getName] \
    -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name scan_en_delay -net_name scan_en_tree]
set tree [[$block findInst [get_full_name $delay_buffer]] findITerm Y]
set direct {}
foreach term [[$tree getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "SE"} {
        lappend direct [[$term getInst] getName]/SE
    }
}
set_dont_touch [list $port_buffer $delay_buffer]
if {[llength $direct]} {
    set_dont_touch [insert_buffer -load_pins $direct -buffer_cell BUFx4f_ASAP7_75t_R \
        -buffer_name scan_en_flops -net_name scan_en_flops]
}
puts "cts: scan enable port buffered twice, [llength $direct] scan flops behind a third buffer"
repair_design

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10000 -format end -slack_max 0 -digits 1 > $build/cts_hold_before.txt

# setup, then hold with a margin at every memory input and register, both with the slow and
# fast corners loaded
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 5
repair_shift_hold 5 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
clock_report $build/cts_clock.txt

save_stage cts
