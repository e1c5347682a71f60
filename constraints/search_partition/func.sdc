# functional mode: no shift, no test mode. bist_en rises and falls in this mode, while
# the core is idle, and reaches only the partition's register, so it is timed here at its budget
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] functional.sdc]
