# Clock and ports of the macro test cases
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 250 -clock clk [get_ports address*]
set_output_delay 250 -clock clk [get_ports data*]
