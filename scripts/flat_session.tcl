set platform $::env(PLATFORM_DIR)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top $::env(FLAT_TOP)
set tile_module $::env(FLAT_TILE)
set_thread_count $::env(FLAT_THREADS)

# cells of the corner, sequential ones from run-time copies
set copies $out/liberty/${mode}_$corner
file mkdir $copies
foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz

    # the clock gates' falling arc to GCLK is conditional on ENA or SE, and under case
    # analysis the timer then passes no clock edge, which leaves registers behind a held gate
    # untimed. the copy drops that condition, as sign-off does
    set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    set handle [open $platform/lib/NLDM/$name]
    set text [read $handle]
    close $handle
    set gates [regsub -all {(timing_type : combinational_fall;\s*\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {$gates == 0} {
        error "flat: no clock gate arc to free in $name"
    }
    set handle [open $copies/$name w]
    puts -nonewline $handle $text
    close $handle
    read_liberty $copies/$name
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# the tile module once, then the top, linked flat; a cell without a timing view stops the session
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {![link_design -no_black_boxes $top]} {
    error "flat: $top does not link from the timing views"
}
set tiles [lsort [lmap cell [get_cells -filter "ref_name == $tile_module" *] { get_full_name $cell }]]
if {![llength $tiles]} {
    error "flat: $top holds no instance of $tile_module"
}
puts "flat: $top with [llength [get_cells -hierarchical *]] instances, tiles $tiles"

# the analysis type goes ahead of the parasitics: set after them, OpenSTA counted the first
# tile's wires twice
set_operating_conditions -analysis_type on_chip_variation

proc read_parasitics {} {
    read_spef $::env(FLAT_TOP_SPEF)
    foreach tile $::tiles {
        read_spef -path $tile $::env(FLAT_TILE_SPEF)
    }
}

# wire capacitance of sample nets in every tile and on the first tile's ports
proc sample_wire_cap {} {
    set nets {}
    foreach tile $::tiles {
        lappend nets {*}[lrange [get_nets $tile/*] 0 49]
    }
    foreach pin [get_pins [lindex $::tiles 0]/*] {
        lappend nets {*}[get_nets -of_objects $pin]
    }
    set total 0.0
    foreach net $nets {
        with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
        if {[regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
            set total [expr {$total + $cap}]
        }
    }
    return $total
}
read_parasitics
set first_read [sample_wire_cap]

# constraints of the mode, on a built tree
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1

# sign-off times the top with the tiles as macros, so its port budgets count from the mean
# clock arrival at the top's own registers. the tiles' registers are hidden from the
# constraints' clock arrival procedure while they are read, to give the same reference
rename ::all_registers ::flat_all_registers
proc ::all_registers {args} {
    lmap pin [::flat_all_registers {*}$args] {
        if {[lindex [split [get_full_name $pin] /] 0] in $::tiles} continue
        set pin
    }
}
read_sdc $::env(FLAT_SDC)
rename ::all_registers {}
rename ::flat_all_registers ::all_registers
if {[info exists ::outside]} {
    puts "flat: port budgets from $::outside ([get_full_name [lindex $::outside end]])"
}
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# a register that no clock reaches would leave its paths untimed
with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[regexp {(\d+) unclocked} $unclocked -> count]} {
    error "flat: $count register clock pins without a clock in $mode"
}

# the arrival that the port budgets asked for froze each net's reduced model, and a load set
# after it is only seen once the parasitics are read again. the sample must not change
read_parasitics
set second_read [sample_wire_cap]
puts [format "flat: sample wire capacitance %.4f, read again %.4f" $first_read $second_read]
if {$first_read <= 0 || abs($second_read - $first_read) > 1e-3 * $first_read} {
    error "flat: the parasitics of the sample nets changed when read again"
}

# annotation: a driver without parasitics passes only on a net with no load
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "flat: cannot read the parasitic annotation report"
}
set dangling 0
set missing {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        lappend missing $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} {
        incr dangling
    } else {
        lappend missing $name
    }
}
set annotation [format "annotation: %d drivers unannotated, %d of them on nets without load, %d partially annotated" \
    $unannotated $dangling $partial]
puts "flat: $annotation"
if {[llength $missing] || $partial > 0} {
    error "flat: parasitics missing on loaded nets of [join [lrange $missing 0 9] {, }]"
}
