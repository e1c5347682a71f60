# antenna repair with a margin, since wires move again in detailed routing
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
