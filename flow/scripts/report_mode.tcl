source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ODB_FILE)
read_sdc $::env(MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc capture {command} {
  utl::redirectStringBegin
  uplevel 1 $command
  return [utl::redirectStringEnd]
}

# setup at the slow corner under one sign-off mode's constraints, clocks ideal
set report [open $::env(REPORT) w]
puts $report "mode [file rootname [file tail $::env(MODE_SDC)]], slow corner, ideal clocks"
puts $report "worst setup slack [format %.3f [sta::worst_slack -max]] ns, total negative slack [format %.2f [sta::total_negative_slack -max]] ns"
puts $report [capture {report_checks -path_delay max -corner slow -group_path_count 10 -format end}]
puts $report [capture {report_checks -path_delay max -corner slow -group_path_count 1 -fields {fanout cap slew} -digits 3}]
close $report
