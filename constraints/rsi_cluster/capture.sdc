# at-speed capture: resets from their pins, bank outputs from the capture registers
set_case_analysis 1 [get_ports test_mode]
# capture pulses, no shift
set_case_analysis 0 [get_ports scan_en]

set core_period 1000
source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] scan_entries.sdc]
