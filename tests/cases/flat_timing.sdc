if {$::env(SIGNOFF_MODE) eq "shift"} {
    set period 1000.0
} else {
    set period 300.0
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_clock_uncertainty -hold 8.0 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2.0 [all_outputs]
set_input_delay -clock clk -max 80.0 [get_ports din]
set_input_delay -clock clk -min 60.0 [get_ports din]
set_output_delay -clock clk -max 60.0 [get_ports dout]
set_output_delay -clock clk -min 0.0 [get_ports dout]
