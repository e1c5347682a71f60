source $::env(FLOW_SCRIPTS)/corner_rc.tcl
source $::env(FLOW_SCRIPTS)/clock_procs.tcl
detach_memory_clocks $::env(MEMORY_MASTERS) $::env(MEMORY_CLOCK_PINS)
