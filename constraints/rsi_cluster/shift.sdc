# test logic on for shift
set_case_analysis 1 [get_ports test_mode]
# every chain shifting
set_case_analysis 1 [get_ports scan_en]

set core_period 10000
source [file join [file dirname [info script]] common.sdc]
