# hand-written constraints for tests/cases/check_macro_slack_tiny.v: a period that leaves the read path
# about 20 ps of setup slack, met but below the 30 ps that macro paths need
create_clock -name clk -period 285.0 [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_input_delay 0.0 -clock clk [get_ports d]
set_output_delay 0.0 -clock clk [get_ports q]
