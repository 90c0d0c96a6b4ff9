set platform $::env(PLATFORM_DIR)
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set memory_masters {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64}
set_thread_count $::env(FLOW_THREADS)
source [file dirname [info script]]/extract.tcl

# one corner a session, the slow one (SS) unless FLOW_CORNER names TT or FF
set corner SS
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}

# timing views, cells before memories
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro $memory_masters {
    read_liberty $platform/lib/NLDM/$macro.lib
}
if {$level eq "quenda_pcs"} {
    read_liberty $::env(TILE_LIB)
}

# the floorplan starts from the netlist, later stages from the last database
proc load_design {stage} {
    global build level platform memory_masters
    if {$stage eq "netlist"} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt {R L SL} {
            read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
        }
        foreach macro $memory_masters {
            read_lef $platform/lef/$macro.lef
        }
        if {$level eq "quenda_pcs"} {
            read_lef $::env(TILE_LEF)
        }
        read_verilog $::env(FLOW_NETLIST)
        link_design $level
    } else {
        read_db $build/$stage.odb
    }
    read_sdc $::env(FLOW_SDC)
    source $platform/setRC.tcl
    set_dont_use {*xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_*}
}

source [file dirname [info script]]/scan_flops.tcl

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
