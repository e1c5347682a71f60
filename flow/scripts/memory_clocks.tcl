foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} {
    puts stderr "missing $name: $::env($name)"
    exit 1
  }
}

# one corner a session, so that each arrival is that corner's
foreach lib $::env(LIBS) {
  read_liberty $lib
}
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
suppress_message STA 1010

# each memory's clock against the clocks of the registers at the start of the worst path into each
# of its inputs
set report [open $::env(REPORT) w]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] == 0} {
  puts $report "FAIL no memory macro found"
  close $report
  exit 1
}
set failures 0
foreach macro $macros {
  set name [get_full_name $macro]
  set arrivals {}
  set inputs [get_pins [lmap pin {A_ADDR[*] A_DIN[*] A_MEN A_WEN A_REN} { string cat $name / $pin }]]
  set starts {}
  foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 1000 -endpoint_path_count 1] {
    lappend starts [get_property $path startpoint]
  }

  # paths are read before any arrival, since a query of arrivals drops them
  foreach start $starts {
    foreach pin [get_pins -of_objects [$start instance]] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  set clock [get_property [get_pins $name/A_CLK] arrival_max_rise]
  if {$clock eq "" || [llength $arrivals] == 0} {
    puts $report "FAIL $name: no clock or no register to measure against"
    incr failures
    continue
  }
  puts $report [format "%s %s: clock at %.3f ns, the %d registers that drive its inputs at %.3f to %.3f ns, %.3f to %.3f ns ahead" \
    $::env(CORNER) $name $clock [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::min {*}$arrivals] - $clock}] [expr {[tcl::mathfunc::max {*}$arrivals] - $clock}]]
}
close $report
exit [expr {$failures ? 1 : 0}]
