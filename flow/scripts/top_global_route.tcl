# repair_timing buffers without the capacitance margin, so capacitance is mended again here and the
# new buffers are placed and routed
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin $::env(GLOBAL_ROUTE_CAP_MARGIN) -slew_margin $::env(GLOBAL_ROUTE_SLEW_MARGIN)
detailed_placement
global_route -end_incremental

# antenna repair with a margin, since wires move again in detailed routing
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

clear_hold_classes
