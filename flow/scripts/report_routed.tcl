source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef

proc capture {command} {
  utl::redirectStringBegin
  uplevel 1 $command
  return [utl::redirectStringEnd]
}

set report [open $::env(REPORT) w]

# slack by corner on the extracted wires, under the flow's constraints
foreach corner {slow fast} {
  puts $report [format "%s corner: worst setup %.3f ns, total negative %.3f ns, worst hold %.3f ns" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# cells and area without fillers and diodes
set block [ord::get_db_block]
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
puts $report [format "standard cells %d, area %.0f um2" $cells $area]
puts $report [capture {report_design_area}]

# clock gates count as sinks in these reports, and are reached ahead of the registers
foreach corner {slow fast} {
  puts $report "$corner corner"
  puts $report [capture {report_clock_skew -setup -corner $corner}]
  puts $report [capture {report_clock_latency -corner $corner}]
}
puts $report [capture {report_checks -path_delay max -group_path_count 5 -format end}]
puts $report [capture {report_checks -path_delay min -group_path_count 5 -format end}]
close $report
