# inputs come from the environment that the Makefile exports
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# slow corner, three flavours mixed, memories last
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# wires of the process
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# weak drives crowd the routing; DFFHQx4 has no scan twin, and scan flops come with stitching
set_dont_use {*xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# leaky flavours cost more, so the fastest cells stay on late paths only
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# every register of the text keeps its own cell and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources in package, library, tile, top order
foreach file $::env(SYNTH_RTL) {
    read_rtl $file
}
if {$::env(SYNTH_BLACKBOX) ne ""} {
    read_rtl -blackbox $::env(SYNTH_BLACKBOX)
}
read_rtl -top $top
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 5 > $out/paths.txt
write_register_record $out/registers.tsv
