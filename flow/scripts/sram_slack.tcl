foreach name {NETLIST SPEF_SLOW SPEF_FAST SDC} {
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
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set ::clock_tree_built 1
read_sdc $::env(SDC)
suppress_message STA 1010

# functional pins only, so the test ports of the macros stay out
set margin [expr {$::env(MARGIN_PCT) / 100.0 * [get_property [get_clocks core_clk] period]}]
set inputs {A_ADDR[*] A_DIN[*] A_MEN A_WEN A_REN}
set outputs {A_DOUT[*]}

proc worst {delay corner args} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 {*}$args] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

proc shown {slack} {
  if {$slack eq ""} {
    return "none"
  }
  format %.3f $slack
}

set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL), functional mode, netlist $::env(NETLIST)"
puts $report "parasitics $::env(SPEF_SLOW) (slow), $::env(SPEF_FAST) (fast)"
puts $report "setup margin [format %.3f $margin] ns ($::env(MARGIN_PCT)% of core_clk), hold margin 0"
puts $report [format "%-56s %-32s %9s %9s %9s %9s %9s %9s" macro master setup_in setup_out hold_in hold_out hold_in hold_out]
puts $report [format "%-56s %-32s %9s %9s %9s %9s %9s %9s" "" "" slow slow slow slow fast fast]

set failures 0
set all_to {}
set all_from {}
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
  puts $report "FAIL no memory macro found"
  incr failures
}
foreach macro $macros {
  set name [get_full_name $macro]
  set to [get_pins [lmap pin $inputs { string cat $name / $pin }]]
  set from [get_pins [lmap pin $outputs { string cat $name / $pin }]]
  lappend all_to {*}$to
  lappend all_from {*}$from
  set slacks [list \
    [worst max slow -to $to] [worst max slow -through $from] \
    [worst min slow -to $to] [worst min slow -through $from] \
    [worst min fast -to $to] [worst min fast -through $from]]
  puts $report [format "%-56s %-32s %9s %9s %9s %9s %9s %9s" $name [get_property $macro ref_name] {*}[lmap slack $slacks { shown $slack }]]

  # a pin group without a timed path counts as a failure, since nothing was measured
  foreach slack $slacks limit [list $margin $margin 0 0 0 0] check {setup_in setup_out hold_in_slow hold_out_slow hold_in_fast hold_out_fast} {
    if {$slack eq ""} {
      puts $report "FAIL $name $check: no timed path"
      incr failures
    } elseif {$slack < $limit} {
      puts $report "FAIL $name $check: [format %.3f $slack] ns below [format %.3f $limit] ns"
      incr failures
    }
  }
}

# the worst paths into and out of the macros, for the record
puts $report ""
utl::redirectStringBegin
report_checks -path_delay max -corner slow -to $all_to -format full_clock_expanded -digits 3
report_checks -path_delay max -corner slow -through $all_from -format full_clock_expanded -digits 3
puts $report [utl::redirectStringEnd]

if {$failures} {
  puts $report "sram-slack $::env(LEVEL): FAIL ($failures)"
} else {
  puts $report "sram-slack $::env(LEVEL): PASS"
}
close $report
exit [expr {$failures ? 1 : 0}]
