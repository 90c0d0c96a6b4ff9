# one file serves the modes func, bist and shift, named by SIGNOFF_MODE or MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::MODE]} {
    set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
} else {
    set mode func
}

# clock
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 677.9
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the memories have a typical view only, so they take 10% either way
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# mode pins
if {$mode eq "shift"} {
    # shift runs with the clock gates forced open
    set_case_analysis 1 [get_ports test_mode]
} else {
    # func and bist run with the clock gates on their enables
    set_case_analysis 0 [get_ports test_mode]
    # scan enable is a shift control only, and shift is timed in its own mode
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads. timing views of a hardened level leave the driver out, since its
# delay would count into every arc of the view
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc input_budget {share ports} {
    global outside period
    set_input_delay {*}$outside -max [expr {$share * $period}] $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc output_budget {share ports} {
    global outside period
    set_output_delay {*}$outside -max [expr {$share * $period}] $ports
    set_output_delay {*}$outside -min 0.0 $ports
}

# every tile input is registered within 60% of the period
input_budget 0.40 [get_ports {rst_n tile_id[*] marker_period[*]}]

# lanes and deskew
input_budget 0.40 [get_ports {rx_data[*] rx_valid[*] dsk_release dsk_read}]
output_budget 0.65 [get_ports {lane_locked[*] lane_code[*] word_written[*] marker_beat[*]}]
output_budget 0.65 [get_ports {dsk_data[*] dsk_valid dsk_marker[*]}]

# block bus and bank handover
input_budget 0.40 [get_ports {bus_valid[*] bus_data[*] bus_bank[*] bus_lane[*] bus_first[*] bus_seq[*]}]
input_budget 0.40 [get_ports {handover_valid handover_bank handover_count[*]}]
output_budget 0.65 [get_ports {drained_valid drained_bank}]

# drain port and credits
output_budget 0.65 [get_ports {drain_data[*] drain_valid}]
input_budget 0.40 [get_ports {credit_valid credit_load credit_count[*]}]

# configuration bus
input_budget 0.40 [get_ports {reg_valid reg_write reg_tile[*] reg_addr[*] reg_wdata[*]}]
output_budget 0.65 [get_ports {reg_rsp_valid reg_rsp_error reg_rsp_rdata[*]}]

# memory test
input_budget 0.40 [get_ports bist_start]
output_budget 0.65 [get_ports {bist_done bist_fail[*]}]

# scan, half of the shift period in shift and half of the period otherwise
input_budget 0.50 [get_ports {scan_en test_mode scan_in[*]}]
output_budget 0.50 [get_ports {scan_out[*]}]

if {$mode ne "shift"} {
    # scan_in reaches only the scan inputs of the chains' first flops, which take it while
    # shifting, so func and bist give its paths the shift budget instead of one period. a
    # maximum delay leaves the hold check in place.
    set_max_delay 5000.0 -from [get_ports {scan_in[*]}]
    # scan_out is read only while shifting, so func and bist give its paths the shift budget
    # instead of one period. a maximum delay leaves the hold check in place.
    set_max_delay 5000.0 -to [get_ports {scan_out[*]}]
}
