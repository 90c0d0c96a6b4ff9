set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set memory_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/extract.tcl

# the stages after placement time the slow, typical and fast corners together, so that
# repairs see setup at the slow one and hold at the fast one
set corner_tags {slow SS typical TT fast FF}
define_corners {*}[dict keys $corner_tags]
dict for {role tag} $corner_tags {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $role $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    foreach macro $memory_masters {
        read_liberty -corner $role $platform/lib/NLDM/$macro.lib
    }
    if {$level eq "quenda_pcs"} {
        read_liberty -corner $role [string map [list _slow.lib _$role.lib] $::env(TILE_LIB)]
    }
}

proc load_stage {stage} {
    global build platform
    read_db $build/$stage.odb
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use {*xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}

# time, area and cell count of a stage, for its log
proc stage_summary {} {
    set block [ord::get_db_block]
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
        incr cells
    }
    puts "summary: cells $cells (no macros, taps or fill)"
    report_design_area
    foreach role [dict keys $::corner_tags] {
        report_checks -path_delay min_max -scenes $role -format end -group_path_count 1 -digits 1
    }
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
}

# hold in shift mode: scan_en free, test_mode at 1 and the shift period. only the paths from
# the test pins are new there; every other path has the same hold check in func, where its
# repair also sees setup, so the others are left out, or shift's 10 ns would let hold buffers
# spend func's setup slack. a later read of the constraints adds to the earlier one, so the
# func mode's case analysis goes first and comes back with the func read at the end
proc repair_shift_hold {margin {electrical 0}} {
    set test_names {scan_en test_mode bist_start}
    foreach name $test_names {
        unset_case_analysis [get_ports $name]
    }
    set ::env(SIGNOFF_MODE) shift
    read_sdc $::env(FLOW_SDC)
    set others {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $test_names} {
            lappend others $port
        }
    }
    set_false_path -hold -from [concat [all_registers] $others]
    repair_timing -hold -hold_margin $margin
    report_worst_slack -min -digits 1
    unset ::env(SIGNOFF_MODE)
    # hold cells on the tile's scan enable nets left 147 scan flops with 0.55 ns edges at SS.
    # the top leaves this out: there repair_design buffered some 81,000 nets over and into the
    # tiles, and global routing then overflowed
    if {$electrical} {
        repair_design
    }
    unset_path_exceptions -hold -from [concat [all_registers] $others]
    unset_case_analysis [get_ports test_mode]
    read_sdc $::env(FLOW_SDC)
}
