source [file dirname [info script]]/flat_session.tcl
set checks $::env(FLAT_CHECKS)

# reports, one file a check
foreach check $checks {
    set side [dict get {setup max hold min} $check]
    set file $out/${mode}_${corner}_${check}.txt
    with_output_to_variable worst [list report_worst_slack -$side -digits 1]
    with_output_to_variable total [list report_tns -$side -digits 1]
    with_output_to_variable ends [list report_checks -path_delay $side -group_path_count 1000000 -slack_max 0 -format end -digits 1]
    if {![regexp {worst slack \S+ (-?[0-9.]+)} $worst -> worst_ps] || ![regexp {tns \S+ (-?[0-9.]+)} $total -> total_ps]} {
        error "flat: cannot read worst slack or total negative slack for $check"
    }
    set handle [open $file w]
    puts $handle "mode $mode"
    puts $handle "corner $corner"
    puts $handle "check $check"
    puts $handle "worst_slack_ps $worst_ps"
    puts $handle "tns_ps $total_ps"
    puts $handle "violating_endpoints [regexp -all {\(VIOLATED\)} $ends]"
    puts $handle "instances [llength [get_cells -hierarchical *]]"
    puts $handle $annotation

    # hold between registers of one tile, for comparison with the tile's own sign-off
    if {$check eq "hold"} {
        foreach tile $tiles {
            set cells [get_cells $tile/*]
            set paths [find_timing_paths -path_delay min -from $cells -to $cells -group_path_count 1]
            if {![llength $paths]} {
                error "flat: no hold path inside $tile"
            }
            set path [lindex $paths 0]
            puts $handle [format "tile_hold_ps %s %.1f %s %s" $tile [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    close $handle

    report_checks -path_delay $side -group_path_count 10 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 >> $file
    puts "flat: $mode $corner $check worst slack $worst_ps ps, tns $total_ps ps"
}

# pulse width and period at the clock pins of registers and memories
set file $out/${mode}_${corner}_pulse.txt
with_output_to_variable widths {report_check_types -min_pulse_width -min_period -digits 1}
with_output_to_variable failing {report_check_types -min_pulse_width -min_period -violators -digits 1}
set slacks [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $widths] { set slack }]
if {![llength $slacks]} {
    error "flat: cannot read the pulse width report"
}
set negative [lmap {match slack} [regexp -all -inline {(-?[0-9.]+) \(VIOLATED\)} $failing] { set slack }]
set handle [open $file w]
puts $handle "mode $mode"
puts $handle "corner $corner"
puts $handle "check pulse"
puts $handle "worst_slack_ps [tcl::mathfunc::min {*}$slacks]"
puts $handle [format "tns_ps %.1f" [tcl::mathop::+ 0.0 {*}$negative]]
puts $handle "violating_endpoints [llength $negative]"
puts $handle $widths
close $handle
puts "flat: $mode $corner pulse width and period worst slack [tcl::mathfunc::min {*}$slacks] ps"
