source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_spef.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(FLOW_SCRIPTS)/clock_procs.tcl

# the last setup misses are mended on the router's own wires, since they came out of routing, and
# so are capacitance and slew, which a detour past the partitions' pins can break after global route
extract_routed 5_4_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -violators

remove_fillers
set before [cell_states]
global_route -start_incremental
repair_design -cap_margin $::env(ECO_CAP_MARGIN) -slew_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
# hold is mended again on the routed wires, each class to its own margin, since routing can take
# more than a class's margin from what the repair after the tree left (the strip buffer's data
# inputs lost up to 0.045 ns). Only ends under their margin take cells
set_hold_classes
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$::env(ECO_HOLD_ARGS)
clear_hold_classes
detailed_placement
check_placement -verbose
route_changed $before $::env(REPORTS_DIR)/5_4_eco_drc.rpt

extract_routed 5_4_eco
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -violators

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
