source [file join [file dirname [info script]] functional.sdc]

# test controls in the flow, which times one set of constraints for all modes

# test_mode is static in every functional mode, and the shift mode that sets it is signed off at
# 40 ns with its own constraints, so the flow holds it at 0 as func and bist do
set_case_analysis 0 [get_ports test_mode]

# scan_en stays a data input, so that the scan data paths that it selects keep their hold checks
# and get hold repair. It only switches in the shift mode, which is timed at 40 ns, so its setup is
# cut here; against the core period repair builds a buffer chain on it in place of a fanout tree
set_false_path -setup -from [get_ports scan_en]

# bist_en reaches only registers and is timed at its budget, as in func
