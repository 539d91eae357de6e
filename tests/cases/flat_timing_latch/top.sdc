create_clock -name clk -period 400 [get_ports clk]
set_input_delay -clock clk 50 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
