check_placement -verbose
set ::cells_on_rows 1
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
