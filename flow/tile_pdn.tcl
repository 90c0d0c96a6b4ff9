source [file dirname [info script]]/common.tcl
load_design floorplan

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, upright straps on M5, and M6 straps that are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.576 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

# the memories' supply pins are M4 bars across the whole block, reached from M5 straps at a
# fifth of the core's pitch, since a register file draws some 12 mA through them. the grid's
# halo is under the rows' 2 um, so that the core straps still cross the last rail below a memory
set memory_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend memory_names [[$inst getMaster] getName]
    }
}
define_pdn_grid -name memories -voltage_domains CORE -macro -cells [lsort -unique $memory_names] \
    -halo {1.5 1.5 1.5 1.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# pins go in after the grid, so that none lands on an M5 strap. every pin is on the spine edge
# (south in R0), the lanes and the clock at its centre
set width [expr {[[[ord::get_db_block] getDieArea] dx] / double([[ord::get_db_block] getDefUnits])}]
set centre [expr {$width / 2.0}]
set lane_pins [get_ports {rx_data[*] rx_valid[*] dsk_release dsk_read dsk_data[*] dsk_valid dsk_marker[*]
    lane_locked[*] lane_code[*] word_written[*] marker_beat[*]}]
set_io_pin_constraint -pin_names $lane_pins \
    -region bottom:[format %.3f [expr {$centre - 0.12 * $width}]]-[format %.3f [expr {$centre + 0.12 * $width}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
    -region bottom:[format %.3f [expr {$centre - 2.0}]]-[format %.3f [expr {$centre + 2.0}]]
set other_pins {}
foreach port [get_ports *] {
    if {[lsearch -exact $lane_pins $port] < 0 && [get_full_name $port] ni {clk rst_n}} {
        lappend other_pins $port
    }
}
set_io_pin_constraint -pin_names $other_pins -region bottom:*
place_pins -hor_layers M4 -ver_layers {M3 M5} -corner_avoidance 1.0

save_stage pdn
