foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF_SLOW TOP_SPEF_FAST PARTITION_SPEF_SLOW PARTITION_SPEF_FAST SDC} {
  if {![file readable $::env($name)]} {
    puts stderr "missing $name: $::env($name)"
    exit 1
  }
}

define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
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
foreach corner {slow fast} {
  set suffix [string toupper $corner]
  read_spef -corner $corner $::env(TOP_SPEF_$suffix)
  foreach partition $partitions {
    read_spef -corner $corner -path [get_full_name $partition] $::env(PARTITION_SPEF_$suffix)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)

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
puts $report "mode $mode, top $::env(TOP_NETLIST), partition $::env(PARTITION_NETLIST) x [llength $partitions]"
puts $report [format "%-6s %-5s %10s %12s %10s %12s %10s %10s" mode corner setup_wns setup_tns hold_wns hold_tns boundary boundary]
puts $report [format "%-6s %-5s %10s %12s %10s %12s %10s %10s" "" "" ns ns ns ns setup hold]

set failures {}
foreach corner {slow fast} {
  set figures {}
  foreach delay {max min} {
    set wns [sta::worst_slack -corner $corner -$delay]
    set tns [sta::total_negative_slack -corner $corner -$delay]
    set across ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -through $boundary -group_path_count 1] {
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
}

foreach failure $failures {
  puts $report $failure
}
puts $report ""

# the worst paths of each group, then those across the partition boundary, at each corner
sta::redirect_string_begin
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format end
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -through $boundary -group_path_count 3 -format end
  report_checks -path_delay min -corner $corner -through $boundary -group_path_count 3 -format end
}
report_checks -path_delay max -corner slow -through $boundary -format full_clock_expanded -digits 3
report_checks -path_delay min -corner slow -format full_clock_expanded -digits 3
report_checks -path_delay min -corner fast -through $boundary -format full_clock_expanded -digits 3
puts $report [sta::redirect_string_end]

if {[llength $failures]} {
  puts $report "flat-timing $mode: FAIL"
} else {
  puts $report "flat-timing $mode: PASS"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
