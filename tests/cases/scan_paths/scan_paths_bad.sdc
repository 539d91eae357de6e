# constraints of the bad input for the scan-path proof, in ps, functional mode
create_clock -name clk -period 1000 [get_ports clk]
# functional mode: no shift
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 100 [get_ports {scan_in d}]
set_output_delay -clock clk 100 [get_ports {q scan_out}]
