# deliberate test bug: a 40 ps clock, which no register-to-register path meets
create_clock -name clk -period 40 [get_ports clk]
set_input_delay -clock clk 0 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
