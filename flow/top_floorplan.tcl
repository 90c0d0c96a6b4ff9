source [file dirname [info script]]/common.tcl
load_design netlist
swap_scan_flops

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# tile size from its abstract
set tile_master [[ord::get_db] findMaster pcs_tile]
set tile_width [expr {[$tile_master getWidth] / double($dbu)}]
set tile_height [expr {[$tile_master getHeight] / double($dbu)}]

# four tile columns with plain 10 um channels, an 8 um band on the north, south and east
# edges, and a die of twice its height in width. the spine takes what the rows leave.
set channel 10.0
set band 8.0
set width [expr {0.432 * ceil((4 * $tile_width + 3 * $channel + $band) / 0.432)}]
set height [expr {2.16 * ceil($width / 2.0 / 2.16)}]
set spine [expr {$height - 2 * $tile_height - 2 * $band}]
puts [format "top: die %.3f x %.3f um, tiles %.3f x %.3f um, spine %.2f um" \
    $width $height $tile_width $tile_height $spine]
if {$spine < 110.0} {
    error "top floorplan: a spine of [format %.1f $spine] um is below the 110 um that its wires need"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# column c holds tile 2c in the south row, mirrored so that its pins face the spine, and tile
# 2c+1 in the north row. rows of the tiles start on the row grid.
proc column_x {column} {
    global tile_width channel
    expr {0.432 * round($column * ($tile_width + $channel) / 0.432)}
}

set south_y [expr {0.27 * ceil($band / 0.27)}]
set north_y [expr {2.16 * floor(($height - $band - $tile_height) / 2.16)}]
for {set column 0} {$column < 4} {incr column} {
    set x [column_x $column]
    foreach tile [list [expr {2 * $column}] [expr {2 * $column + 1}]] y [list $south_y $north_y] \
            orientation {MX R0} {
        set inst [$block findInst u_tile_$tile]
        if {$inst eq "NULL"} {
            error "top floorplan: no instance u_tile_$tile"
        }
        $inst setOrient $orientation
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus FIRM
    }
}

# the channels between tile columns stay plain: soft blockages keep placement out, and leave
# the taps and row ends that the short rows there still get
for {set column 0} {$column < 3} {incr column} {
    set x0 [expr {[column_x $column] + $tile_width}]
    set x1 [column_x [expr {$column + 1}]]
    foreach {y0 y1} [list $south_y [expr {$south_y + $tile_height}] $north_y [expr {$north_y + $tile_height}]] {
        set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# rows around the tiles, with taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x 2 -halo_width_y 2

proc span {low high} {
    format "%.3f-%.3f" $low $high
}

proc bus_bits {name first count} {
    set bits {}
    for {set bit $first} {$bit < $first + $count} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# south edge: lane n above its tile, lanes 0 to 15 west to east, four to a column
for {set lane 0} {$lane < 16} {incr lane} {
    set column [expr {$lane / 4}]
    set low [expr {[column_x $column] + ($lane % 4) * $tile_width / 4.0}]
    set pins [concat [bus_bits rx_data [expr {80 * $lane}] 80] [list "rx_valid\[$lane\]"]]
    set_io_pin_constraint -pin_names [get_ports $pins] -region bottom:[span $low [expr {$low + $tile_width / 4.0}]]
}

# the clock and reset enter at the south end of the centre channel
set centre [expr {[column_x 2] - $channel / 2.0}]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] -region bottom:[span [expr {$centre - 2.0}] [expr {$centre + 2.0}]]

# north edge: drain, status and credit port t above column t div 2
for {set port 0} {$port < 8} {incr port} {
    set column [expr {$port / 2}]
    set low [expr {[column_x $column] + ($port % 2) * $tile_width / 2.0}]
    set pins [concat [bus_bits drain_data [expr {288 * $port}] 288] [list "drain_valid\[$port\]"] \
        [bus_bits status_data [expr {64 * $port}] 64] [list "status_valid\[$port\]"] \
        [bus_bits credit_data [expr {64 * $port}] 64] [list "credit_valid\[$port\]"]]
    set_io_pin_constraint -pin_names [get_ports $pins] -region top:[span $low [expr {$low + $tile_width / 2.0}]]
}

# east edge: scan and memory test
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_out[*] scan_en test_mode bist_start bist_done bist_fail}] \
    -region right:*
set excludes {}
# no pin under the M7 straps of the power grid (a VDD and a VSS strap every 5.4 um, 1.12 um
# together, flow/top_pdn.tcl), with 0.6 um to spare on each side
for {set strap 2.0} {$strap < $width} {set strap [expr {$strap + 5.4}]} {
    foreach edge {top bottom} {
        lappend excludes -exclude $edge:[format %.3f [expr {max(0.0, $strap - 0.6)}]]-[format %.3f [expr {$strap + 1.72}]]
    }
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0 {*}$excludes

# the registers at the ports, and the inverters between them and the pins, are fenced into
# their edge's band, and each north port's into the stretch above its pins. the north ports
# leave 35% of the period, which a wire over a tile or along the band would eat.
source [file dirname [info script]]/port_fences.tcl
create_bands $band
fence_band_ports

save_stage floorplan
