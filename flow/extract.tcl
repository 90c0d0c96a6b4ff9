# extraction alone leaves timing on its estimates: the parasitics reach the timer only
# through a SPEF file, read for every corner of the session (ASAP7 has one set of rules)
proc extract_for_timing {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    if {[info exists ::corner_tags]} {
        foreach role [dict keys $::corner_tags] {
            read_spef -corner $role $spef
        }
    } else {
        read_spef $spef
    }
}
