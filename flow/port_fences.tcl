proc is_register {inst} {
    expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc is_repeater {inst} {
    set master [$inst getMaster]
    expr {[string match INV* [$master getName]] || [string match BUF* [$master getName]]}
}

proc port_cells {port_name} {
    set port [[ord::get_db_block] findBTerm $port_name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set cells {}
    if {[$port getIoType] eq "OUTPUT"} {
        for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
            set driver {}
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [$term getInst]
                }
            }
            if {$driver eq ""} break
            lappend cells $driver
            if {[is_register $driver] || ![is_repeater $driver]} break
            set net [[$driver findITerm A] getNet]
        }
    } else {
        foreach term [$net getITerms] {
            set load [$term getInst]
            if {[[$term getMTerm] getName] eq "D"} {
                lappend cells $load
            } elseif {[is_repeater $load]} {
                set buffered [[$load findITerm Y] getNet]
                lappend cells $load
                foreach next [$buffered getITerms] {
                    if {[[$next getMTerm] getName] eq "D"} {
                        lappend cells [$next getInst]
                    } else {
                        lappend cells {*}[gate_to_registers $next]
                    }
                }
            } else {
                lappend cells {*}[gate_to_registers $term]
            }
        }
    }
    return $cells
}

# a gate between an input port and its registers, such as the AND of a synchronous reset
# into a credit_valid register: the gate and its registers, when the gate drives register
# D pins only, so that they stand with the port's other cells and not half way to the reset
proc gate_to_registers {term} {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock] || [is_register $inst] || [is_repeater $inst]} {
        return {}
    }
    set outputs {}
    foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend outputs [$other getNet]
        }
    }
    if {[llength $outputs] != 1} {
        return {}
    }
    set registers {}
    foreach next [[lindex $outputs 0] getITerms] {
        if {[$next isOutputSignal]} continue
        if {[[$next getMTerm] getName] ne "D"} {
            return {}
        }
        lappend registers [$next getInst]
    }
    if {[llength $registers] == 0 || [llength $registers] > 4} {
        return {}
    }
    return [list $inst {*}$registers]
}

# the band that holds a port's register: each north port (drain, status and credit of one
# tile column half) has a stretch of the north band above its own pins
proc band_of {port_name} {
    if {[regexp {^(drain|status|credit)_(data|valid)\[([0-9]+)\]$} $port_name -> group kind bit]} {
        set width [dict get {drain 288 status 64 credit 64} $group]
        set port [expr {$kind eq "data" ? $bit / $width : $bit}]
        return north_port_$port
    }
    if {[string match rx_* $port_name]} {
        return south_band
    }
    if {[regexp {^(scan_|bist_|test_mode)} $port_name]} {
        return east_band
    }
    return ""
}

proc create_region {name x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $region setRegionType INCLUSIVE
}

# bands of the given depth along the south and east edges, and north stretches 5 um wider
# than their port's pins, which must be placed first
proc create_bands {depth} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set die [$block getDieArea]
    set width [expr {[$die dx] / double($dbu)}]
    set height [expr {[$die dy] / double($dbu)}]
    create_region south_band 0 0 $width $depth
    create_region east_band [expr {$width - $depth}] $depth $width [expr {$height - $depth}]

    set spans [dict create]
    foreach bterm [$block getBTerms] {
        set band [band_of [$bterm getName]]
        if {![string match north_port_* $band]} continue
        foreach pin [$bterm getBPins] {
            set x [expr {[[$pin getBBox] xMin] / double($dbu)}]
            if {[dict exists $spans $band]} {
                lassign [dict get $spans $band] low high
                dict set spans $band [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
            } else {
                dict set spans $band [list $x $x]
            }
        }
    }
    dict for {band span} $spans {
        lassign $span low high
        create_region $band [expr {max(0.0, $low - 5.0)}] [expr {$height - $depth}] \
            [expr {min($width, $high + 5.0)}] $height
    }
}

# cells outside a fence are kept out of it, so the port buffers that placement adds must
# join their band too: this runs again after them
proc fence_band_ports {} {
    set block [ord::get_db_block]
    set fenced [dict create]
    foreach bterm [$block getBTerms] {
        set band [band_of [$bterm getName]]
        if {$band eq ""} continue
        set region [$block findRegion $band]
        foreach inst [port_cells [$bterm getName]] {
            if {[$inst getRegion] eq "NULL"} {
                $region addInst $inst
                dict incr fenced $band
            }
        }
    }
    dict for {band count} $fenced {
        puts "top: $count cells join $band"
    }
}

# once the port cells stand legal in their bands, the fences go, so that repair can put
# repeaters and reset buffers into the bands too
proc release_bands {} {
    set block [ord::get_db_block]
    foreach region [$block getRegions] {
        foreach inst [$region getRegionInsts] {
            $region removeInst $inst
        }
        odb::dbRegion_destroy $region
    }
}
