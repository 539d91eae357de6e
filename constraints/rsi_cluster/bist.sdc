# memory BIST runs in functional operation
set_case_analysis 0 [get_ports test_mode]
# no shift outside scan
set_case_analysis 0 [get_ports scan_en]

set core_period 1000
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_entries.sdc]
