source [file dirname [info script]]/common.tcl
load_design floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 in the spine and bands, M7 straps over the whole die, and an M8 and M9
# mesh that carries power alone. the rails reach M7 by stacked vias. the mesh pairs are
# centred every 27.5 um, so that one pair runs under each row and column of 55 um bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 27.5 -offset 25.1
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 27.5 -offset 25.1
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the tiles' supply pins are M6 straps, joined by the M7 straps that cross them
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells pcs_tile -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die dx] / double([$block getDefUnits])}]
set height [expr {[$die dy] / double([$block getDefUnits])}]

# bumps at a 55 um pitch, VDD and VSS alternating along every row and column. each bump
# feeds the nearest M9 strap of its net, which is the feed point that sign-off is given
proc strap_centres {net layer} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set centres {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
            lappend centres [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
        }
    }
    lsort -real -unique $centres
}

proc nearest {value candidates} {
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {abs($candidate - $value) < abs($best - $value)} {
            set best $candidate
        }
    }
    return $best
}

set straps [dict create VDD [strap_centres VDD M9] VSS [strap_centres VSS M9]]
set points [dict create VDD {} VSS {}]
set pitch 55.0
for {set row 0} {($row + 0.5) * $pitch < $height} {incr row} {
    for {set column 0} {($column + 0.5) * $pitch < $width} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [nearest [expr {($column + 0.5) * $pitch}] [dict get $straps $net]]
        dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {($row + 0.5) * $pitch}]]
    }
}
set sources [open $build/power_sources.toml w]
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $sources

save_stage pdn
