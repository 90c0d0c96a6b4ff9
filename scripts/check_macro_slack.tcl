proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc worst_path {direction pins} {
    set paths [find_timing_paths $direction $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
    set worst {}
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    return $worst
}

set level [setting CHECK_LEVEL pcs_tile]
set margin [setting CHECK_MARGIN_PS 30.0]
set platform [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set memory_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}

if {[catch {

    # slow corner, cells before memories
    foreach vt {LVT RVT SLVT} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro $memory_masters {
        read_liberty $platform/lib/NLDM/$macro.lib
    }

    # a placed or routed DEF, or a bare netlist for small cases
    set def_file [setting CHECK_DEF ""]
    set netlist [setting CHECK_NETLIST ""]
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $memory_masters {
        read_lef $platform/lef/$macro.lef
    }
    if {$def_file ne ""} {
        if {![file readable $def_file]} {
            error "cannot read DEF '$def_file'"
        }
        read_def $def_file
    } elseif {$netlist ne ""} {
        if {![file readable $netlist]} {
            error "cannot read netlist '$netlist'"
        }
        read_verilog $netlist
        link_design $level
    } else {
        error "neither CHECK_DEF nor CHECK_NETLIST is set"
    }

    # functional mode of the level's constraints. with extracted parasitics the clock tree is
    # built, and the port budgets count from its mean arrival
    set ::env(SIGNOFF_MODE) func
    if {[setting CHECK_SPEF ""] ne ""} {
        set ::clock_tree_built 1
    }
    set sdc [setting CHECK_SDC constraints/$level.sdc]
    if {![file readable $sdc]} {
        error "cannot read constraints '$sdc'"
    }
    read_sdc $sdc

    # parasitics: extracted when given, else estimated from the placement with ideal clocks
    set spef [setting CHECK_SPEF ""]
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "cannot read parasitics '$spef'"
        }
        read_spef $spef
        set_propagated_clock [all_clocks]
        puts "figure: parasitics from $spef, propagated clocks"
    } elseif {$def_file ne ""} {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "figure: parasitics estimated from the placement, ideal clocks"
    } else {
        puts "figure: no parasitics (netlist only), ideal clocks"
    }

    # macros by their master
    set macros {}
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell ref_name] in $memory_masters} {
            lappend macros $cell
        }
    }
    if {[llength $macros] == 0} {
        error "no memory macro in $level"
    }

    set failed 0
    set overall {}
    foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
        set name [get_full_name $cell]
        set clocks {}
        set inputs {}
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {[get_property $pin is_clock]} {
                lappend clocks $pin
            } else {
                lappend inputs $pin
            }
        }
        set into [worst_path -to $inputs]
        set out_of [worst_path -from $clocks]
        foreach {what worst} [list "into" $into "out of" $out_of] {
            if {$worst eq ""} {
                puts "FAIL  $name: no timed path $what the macro"
                set failed 1
                continue
            }
            lassign $worst slack from to
            set verdict [expr {$slack >= $margin ? "pass" : "FAIL"}]
            puts [format "%-5s %s: worst setup slack %s the macro %.1f ps (%s -> %s)" $verdict $name $what $slack $from $to]
            if {$slack < $margin} {
                set failed 1
            }
            if {$overall eq "" || $slack < $overall} {
                set overall $slack
            }
        }
    }
    puts [format "figure: %d macros, worst setup slack on a macro path %.1f ps, required %.1f ps" \
        [llength $macros] $overall $margin]
} message]} {
    puts "FAIL check_macro_slack: could not run: $message"
    exit 1
}

if {$failed} {
    puts "FAIL check_macro_slack $level: a macro path has less than $margin ps of setup slack"
    exit 1
}
puts "PASS check_macro_slack $level"
exit 0
