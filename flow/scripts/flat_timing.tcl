foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts stderr "missing $name: $::env($name)"
    exit 1
  }
}

# one corner a session: with two corners loaded, the slow corner's report took the fast corner's
# clock tree delays and hold times, and found hold misses that neither corner has
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# the partition is linked as its own netlist, never as its timing view
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set partitions [get_cells -filter "ref_name == $::env(PARTITION)"]
if {[llength $partitions] != $::env(PARTITION_COUNT)} {
  puts stderr "expected $::env(PARTITION_COUNT) instances of $::env(PARTITION), found [llength $partitions]"
  exit 1
}
read_spef $::env(TOP_SPEF)
source [file join [file dirname [info script]] partition_parasitics.tcl]
read_partition_parasitics $partitions $::env(PARTITION_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  read_sdc $::env(FLAT_SDC)
}

# the top's port budgets count from the mean clock arrival of its own registers, which its sign-off
# checks. With the partitions' registers in the mean, the reference moves by their insertion, so
# only paths between registers, inside and across the partitions, are judged here
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# paths with one end inside a partition and the other outside it, or through two partitions
set inside {}
foreach partition $partitions {
  lappend inside [get_pins [get_full_name $partition]/*]
}
set boundary [get_pins [concat {*}$inside]]

set mode [file rootname [file tail $::env(SDC)]]
set report [open $::env(REPORT) w]
puts $report "mode $mode, corner $corner, top $::env(TOP_NETLIST), partition $::env(PARTITION_NETLIST) x [llength $partitions]"
puts $report [format "%-6s %-5s %10s %12s %10s %12s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns boundary boundary]
puts $report [format "%-6s %-5s %10s %12s %10s %12s %10s %10s" "" "" ns ns ns ns setup hold]

set failures {}
set figures {}
foreach delay {max min} {
  set wns [sta::worst_slack -$delay]
  set tns [sta::total_negative_slack -$delay]
  set across ""
  foreach path [find_timing_paths -path_delay $delay -through $boundary -group_path_count 1] {
    set slack [get_property $path slack]
    if {$across eq "" || $slack < $across} {
      set across $slack
    }
  }
  set check [dict get {max setup min hold} $delay]
  if {$across eq ""} {
    lappend failures "FAIL $mode $corner $check: no timed path across the partition boundary"
    set across 0
  }
  if {$wns < 0} {
    lappend failures "FAIL $mode $corner $check: worst slack [format %.3f $wns] ns, across the boundary [format %.3f $across] ns"
  }
  lappend figures [format %.3f $wns] [format %.3f $tns] [format %.3f $across]
}
lassign $figures setup_wns setup_tns setup_across hold_wns hold_tns hold_across
puts $report [format "%-6s %-5s %10s %12s %10s %12s %10s %10s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $setup_across $hold_across]

foreach failure $failures {
  puts $report $failure
}
puts $report ""

# the worst paths of each group, then those across the partition boundary
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -through $boundary -group_path_count 3 -format end
report_checks -path_delay min -through $boundary -group_path_count 3 -format end
report_checks -path_delay max -through $boundary -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts $report [sta::redirect_string_end]

if {[llength $failures]} {
  puts $report "flat-timing $mode $corner: FAIL"
} else {
  puts $report "flat-timing $mode $corner: PASS"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
