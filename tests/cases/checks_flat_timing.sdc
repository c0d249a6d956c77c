create_clock -name clk -period 250 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 50 [get_ports d]
set_input_delay {*}$outside -min 30 [get_ports d]
set_output_delay {*}$outside -max 50 [get_ports q]
set_output_delay {*}$outside -min 0 [get_ports q]
