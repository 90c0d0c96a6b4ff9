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
if {$mode eq "func"} {
    # the memory test pin stays low in func, where a configuration packet can still start a run
    set_case_analysis 0 [get_ports bist_start]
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

# south edge lanes
input_budget 0.40 [get_ports {rx_data[*] rx_valid[*]}]

# north edge drain, credit and status ports
input_budget 0.65 [get_ports {credit_valid[*] credit_data[*]}]
output_budget 0.65 [get_ports {drain_data[*] drain_valid[*]}]
output_budget 0.65 [get_ports {status_valid[*] status_data[*]}]

# east edge test ports, half of the shift period in shift and half of the period otherwise
input_budget 0.50 [get_ports {scan_in[*] scan_en test_mode bist_start}]
output_budget 0.50 [get_ports {scan_out[*] bist_done bist_fail}]

# asynchronous reset. its delay counts from the clock's source, not from the mean arrival,
# since the bound below ignores clock latency
set_input_delay 0.0 -clock clk [get_ports rst_n]
# the reset pin changes at any time and enters the two-stage synchronizer only, whose first
# stage must see it within one period whatever the clock tree
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
# the synchronizer resolves a change inside the hold window, so the reset pin has no hold check
set_false_path -hold -from [get_ports rst_n]

if {$mode eq "bist"} {
    # the tester raises bist_start at any time in bist, and only its synchronizer reads it.
    # its delay counts from the clock's source, as for the reset
    set_input_delay 0.0 -clock clk [get_ports bist_start]
    set_max_delay $period -ignore_clock_latency -from [get_ports bist_start]
    # the synchronizer resolves a change inside the hold window, so bist_start has no hold check
    set_false_path -hold -from [get_ports bist_start]
}

if {$mode ne "shift"} {
    # scan_in reaches only the scan inputs of the chains' first flops, which take it while
    # shifting, so func and bist give its paths the shift budget instead of one period. a
    # maximum delay leaves the hold check in place.
    set_max_delay 5000.0 -from [get_ports {scan_in[*]}]
    # scan_out is read only while shifting, so func and bist give its paths the shift budget
    # instead of one period. a maximum delay leaves the hold check in place.
    set_max_delay 5000.0 -to [get_ports {scan_out[*]}]
    # a scan flop takes its scan input, and a tile its scan_in, only while scan_en is 1, and
    # func and bist hold scan_en at 0 by the case analysis above, so these paths get the shift
    # budget as well. the lockup latches would otherwise give them half a period, from the
    # falling edge. a maximum delay leaves the hold check in place.
    # the scan flops come in after synthesis, so the netlist may have none yet. in a flat
    # netlist the tiles' own scan flops are among them
    set scan_inputs [get_pins -quiet -of_objects [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"] -filter "name == SI"]
    if {[llength $scan_inputs]} {
        set_max_delay 5000.0 -to $scan_inputs
    }
    set_max_delay 5000.0 -to [get_pins {u_tile_*/scan_in[*]}]
}
