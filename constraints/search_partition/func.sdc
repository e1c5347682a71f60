# functional mode: no shift, no test mode, no memory test
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports bist_en]

source [file join [file dirname [info script]] functional.sdc]
