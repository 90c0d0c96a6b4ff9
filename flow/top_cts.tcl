source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/../scripts/clock_report.tcl
load_stage scan

set block [ord::get_db_block]
set_wire_rc -clock -layer M5

# the tile's own insertion delay at each corner, as its routed database gave it
set tile_build [file join [file dirname $build] pcs_tile]
set tile_delay [dict create]
set source $tile_build/final_clock.txt
if {![file exists $source]} {
    set source $tile_build/cts_clock.txt
}
puts "cts: tile insertion delay from $source"
set report [open $source]
while {[gets $report line] >= 0} {
    if {[regexp {^== clk (\S+) mean register insertion delay (\S+)} $line -> role delay]} {
        dict set tile_delay $role $delay
    }
}
close $report
puts "cts: tile insertion delay [dict get $tile_delay slow] (slow) [dict get $tile_delay typical] (typical) [dict get $tile_delay fast] (fast) ps"

# the tile clock pins count as sinks whose registers lie behind the tile's own tree, as its
# timing view tells; the tree builder clocks them that much earlier than the top's registers
set tree_limits {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
# the tree as the tile's: SLVT buffers and a slew limit of 70 ps at the slow corner
set_max_transition 70 -clock_path [get_clocks clk]
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
    -root_buf BUFx24_ASAP7_75t_SL {*}$tree_limits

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

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# registers on both sides of a tile pin see the same edge when the tile pin's arrival plus
# the tile's insertion delay equals the top's mean register arrival
proc tile_balance {} {
    global tile_delay
    foreach role [dict keys $::corner_tags] {
        set mean [mean_clock_arrival clk $role]
        foreach pin [get_pins u_tile_*/clk] {
            with_output_to_variable text [list report_arrival -scene $role -digits 1 $pin]
            if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} continue
            set tile_registers [expr {($early + $late) / 2.0 + [dict get $tile_delay $role]}]
            puts [format "cts: %s %s arrives %.1f, tile registers %.1f, top registers %.1f, off by %+.1f ps" \
                $role [get_full_name $pin] [expr {($early + $late) / 2.0}] $tile_registers $mean \
                [expr {$tile_registers - $mean}]]
        }
    }
}
tile_balance

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 10000 -format end -slack_max 0 -digits 1 > $build/cts_hold_before.txt

# setup, then hold with a margin, both with the slow and fast corners loaded
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 5
repair_shift_hold 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
tile_balance
stage_summary
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/cts_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.txt
clock_report $build/cts_clock.txt

save_stage cts
