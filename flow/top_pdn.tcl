source [file dirname [info script]]/common.tcl
load_design floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2 in the spine and bands, M7 straps over the whole die, and an M8 and M9
# mesh that carries power alone. the rails reach M7 by stacked vias. the mesh is dense, since
# M9 has 0.4 ohm a square and the tiles draw some 0.9 W through it: a pair every 27.5 um
# dropped 10% at sign-off. each net covers 30% of M8 and of M9. straps of 1.6 um need 1.0 um
# of spacing on a parallel run, and 0.8 left 447 router markers. the M7 straps are 0.288 um
# every 5.4 um rather than 0.544 um every 10.8 um: the same metal, twice the stacked vias from
# the rails. with one stack of each net every 10.8 um along a rail, the south band (6 to 7
# W/mm2) dropped about 9 mV from M8 to its cells, in the stacks (one V5 cut each) and in the
# 18 nm rails between them (sign-off IR at commit 29a2e6f)
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.4 -spacing 1.0 -pitch 4.8 -offset 1.1
add_pdn_stripe -grid top -layer M9 -width 1.4 -spacing 1.0 -pitch 4.8 -offset 1.1
add_pdn_connect -grid top -layers {M1 M2}
# the stack's V6 cuts at the default pitch stood 66 nm apart, against 45 nm of spacing
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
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

# bumps at about a 30 um pitch, VDD and VSS alternating along every row and column, with the
# outer rows and columns at the die's edges: a bump's pad is 16 um wide and joins every M9
# strap of its net beneath it, so each strap under the pad is fed at three points along it,
# which are the sources that sign-off is given. the die draws about 4.3 W/mm2, and the mesh's
# drop grows with the square of the pitch: at 50 um, VDD dropped 2.64% at sign-off, midway
# between two VDD bumps of the south edge row, where current crosses 50 um of M8 to the south
# band (commit 3ff25f9)
proc strap_spans {net layer} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set spans {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} continue
            lappend spans [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
                [expr {[$shape yMin] / double($dbu)}] [expr {[$shape yMax] / double($dbu)}]]
        }
    }
    return $spans
}

set pitch 30.0
set pad 16.0
set columns [expr {int(round(($width - $pad) / $pitch)) + 1}]
set rows [expr {int(round(($height - $pad) / $pitch)) + 1}]
set pitch_x [expr {($width - $pad) / ($columns - 1)}]
set pitch_y [expr {($height - $pad) / ($rows - 1)}]
set x0 [expr {$pad / 2.0}]
set y0 [expr {$pad / 2.0}]
set points [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    set spans [strap_spans $net M9]
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            if {[expr {($row + $column) % 2}] != ($net eq "VSS")} continue
            set x [expr {$x0 + $column * $pitch_x}]
            set y [expr {$y0 + $row * $pitch_y}]
            set found 0
            foreach span $spans {
                lassign $span centre bottom top
                if {abs($centre - $x) > $pad / 2.0} continue
                foreach dy {-6.0 0.0 6.0} {
                    set point_y [expr {$y + $dy}]
                    if {$point_y < $bottom || $point_y > $top} continue
                    dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $point_y]
                    incr found
                }
            }
            if {!$found} {
                error "pdn: the $net bump at ($x, $y) lies over no M9 strap of its net"
            }
        }
    }
}
set sources [open $build/power_sources.toml w]
foreach net {VDD VSS} {
    puts $sources "sources.$net = \[[join [dict get $points $net] {, }]\]"
}
close $sources
puts [format "pdn: bumps in %d rows and %d columns, at %.2f um by %.2f um" $rows $columns $pitch_x $pitch_y]
puts "pdn: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points under [expr {$rows * $columns}] bumps"

save_stage pdn
