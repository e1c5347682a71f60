global_route -start_incremental
source $::env(FLOW_SCRIPTS)/partition_shift_hold.tcl
detailed_placement
global_route -end_incremental

# antenna repair with a margin, since wires move again in detailed routing
repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log

estimate_parasitics -global_routing
foreach scene {slow fast} {
  puts [format "global route: %s corner, worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

clear_hold_classes
