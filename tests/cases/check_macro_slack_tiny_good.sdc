# hand-written constraints for tests/cases/check_macro_slack_tiny.v: the design's period, slack to spare
create_clock -name clk -period 677.9 [get_ports clk]
set_clock_uncertainty -setup 20.0 [get_clocks clk]
set_input_delay 0.0 -clock clk [get_ports d]
set_output_delay 0.0 -clock clk [get_ports q]
