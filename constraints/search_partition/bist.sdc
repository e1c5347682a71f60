# memory test at speed through the macros' test ports, with bist_en high through a run
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 1 [get_ports bist_en]

source [file join [file dirname [info script]] functional.sdc]
