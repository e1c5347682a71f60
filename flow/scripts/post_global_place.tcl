source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/fanout_tree.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
