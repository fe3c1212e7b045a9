create_clock -name clk -period 2.0 [get_ports clk]
set_input_delay 0.2 -clock clk [get_ports d_*]
set_output_delay 0.2 -clock clk [get_ports q_*]
