source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb

# the ring tree ends up to 0.9 ns after the core tree's mean arrival, where shift takes the ring
# ports, and the repair after the tree judged these paths on placement wires. Shift hold and
# removal are mended again on the router's own wires
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/corner_rc.tcl
source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_spef.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl

extract_routed 5_4_shift
report_worst_slack -min
report_worst_slack -max

remove_fillers
set before [cell_states]
global_route -start_incremental
repair_timing -hold -hold_margin $::env(SHIFT_ECO_HOLD_MARGIN) -match_cell_footprint -verbose {*}$::env(SHIFT_ECO_HOLD_ARGS)
delay_reset_pins $::env(SHIFT_ECO_HOLD_MARGIN) shift_removal_routed
detailed_placement
check_placement -verbose
route_changed $before $::env(REPORTS_DIR)/5_4_shift_drc.rpt

extract_routed 5_4_shift
report_worst_slack -min
report_worst_slack -max

write_db $::env(RESULTS_DIR)/5_route.odb
