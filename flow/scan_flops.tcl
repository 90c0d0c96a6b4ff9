# every flip-flop becomes its scan twin before the outline is sized, so that area and timing
# carry the scan multiplexer from the start. scan enable reaches every flop; the scan inputs
# stay open until the chains are stitched by location after placement.
proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]

    set scan_port [$block findBTerm scan_en]
    set scan_enable [$scan_port getNet]
    if {$scan_enable eq "NULL"} {
        set scan_enable [odb::dbNet_create $block scan_en]
        $scan_port connect $scan_enable
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> size flavour]} continue
        set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            error "scan flops: no scan twin for $master_name"
        }

        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            if {[dict get $nets $pin] ne "NULL"} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$flop findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan flops: $swapped flip-flops swapped"
}
