set core_period 1000
source [file join [file dirname [info script]] common.sdc]

# test controls, left free so that shift paths are repaired too
# The test controls are static in each mode and change only between shift and capture, with the clocks at 100 MHz. They settle within the 6 ns that a shift leaves after the tester's 4 ns.
set_max_delay -ignore_clock_latency 6000 -from [get_ports {scan_en test_mode}]
# Static controls have no hold relation to any register edge.
set_false_path -hold -from [get_ports {scan_en test_mode}]
