# the report is opened first, so that a run that stops early leaves no earlier report behind
set report [open $::env(REPORT) w]
set missing 0
foreach name {NETLIST SDC FLOW_SPEF SIGNOFF_SPEF} {
  if {![file readable $::env($name)]} {
    puts stderr "missing $name: $::env($name)"
    incr missing
  }
}
foreach lib $::env(LIBS) {
  if {![file readable $lib]} {
    puts stderr "missing LIBS: $lib"
    incr missing
  }
}
if {$missing} {
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# one scene for each extraction, so that one timing update gives both slacks at every endpoint and
# no net keeps the other file's parasitics. The port budgets then take their reference pin over both
# scenes, which moved port paths by at most 0.6 ps against a session with one extraction
read_spef -name signoff $::env(SIGNOFF_SPEF)
read_spef -name flow $::env(FLOW_SPEF)
define_scene signoff -liberty $::env(LIBS) -spef signoff
define_scene flow -liberty $::env(LIBS) -spef flow

set ::clock_tree_built 1
read_sdc $::env(SDC)

puts $report "level $::env(LEVEL), $::env(MODE) mode, $::env(CORNER) corner, netlist $::env(NETLIST)"
puts $report "flow: $::env(FLOW_SPEF)"
puts $report "sign-off: $::env(SIGNOFF_SPEF)"
set failures 0

# drivers without parasitics
foreach source {signoff flow} {
  with_output_to_variable text [list report_parasitic_annotation -name $source]
  set unannotated($source) 0
  foreach {all drivers kind} [regexp -all -inline {Found (\d+) (\w+ )?unannotated drivers} $text] {
    puts $report "$source: [string trim "$drivers $kind"] unannotated drivers"
    incr unannotated($source) $drivers
  }
}
if {$unannotated(flow) > $unannotated(signoff)} {
  puts $report "FAIL the flow's file leaves more drivers without parasitics than sign-off's"
  incr failures
}

# pins that decide the class of an endpoint
set port_fed {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set port_fed [get_full_name $pin] 1
  }
}
set latch_data {}
foreach pin [all_registers -level_sensitive -data_pins] {
  if {[get_property $pin lib_pin_name] eq "D"} {
    dict set latch_data [get_full_name $pin] 1
  }
}

# the top sees each partition as one cell: a check at its scan input ends a scan connection, and
# any other check at its pins is the partition's port register
proc endpoint_class {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set port [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return sram
  }
  if {$port eq "SCD" || [dict exists $::latch_data $name]} {
    return scan
  }
  if {[get_property $cell is_macro]} {
    return [expr {[string match scan_in* $port] ? "scan" : "port"}]
  }
  if {[dict exists $::port_fed $name]} {
    return port
  }
  return rest
}

# worst hold slack at every endpoint, removal included. A path found is freed by the next search,
# so each is read at once
set limit 1000000
set classes {}
foreach scene {signoff flow} {
  set paths [find_timing_paths -path_delay min -scenes $scene -group_path_count $limit -endpoint_path_count 1]
  if {[llength $paths] >= $limit} {
    puts $report "FAIL $scene: $limit paths or more, some endpoints may be left out"
    incr failures
  }
  set slacks($scene) {}
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $slacks($scene) $name] || $slack < [dict get $slacks($scene) $name]} {
      dict set slacks($scene) $name $slack
    }
    if {$scene eq "signoff" && ![dict exists $classes $name]} {
      dict set classes $name [endpoint_class $pin]
    }
  }
}

set alone 0
foreach name [dict keys $slacks(flow)] {
  if {![dict exists $slacks(signoff) $name]} {
    incr alone
  }
}
foreach name [dict keys $slacks(signoff)] {
  if {![dict exists $slacks(flow) $name]} {
    incr alone
  }
}
if {$alone} {
  puts $report "FAIL $alone endpoints have a hold check with one extraction only"
  incr failures
}
if {[dict size $slacks(signoff)] == 0} {
  puts $report "FAIL no hold endpoint timed"
  incr failures
}

# flow minus sign-off at each endpoint, by class
set rows {}
dict for {name signoff} $slacks(signoff) {
  if {[dict exists $slacks(flow) $name]} {
    set flow [dict get $slacks(flow) $name]
    dict lappend rows [dict get $classes $name] [list [expr {$flow - $signoff}] $name $flow $signoff]
  }
}

puts $report ""
puts $report "hold slack, flow minus sign-off by class of path (ns); positive is the flow's optimism"
puts $report [format "%-6s %9s %9s %9s  %-64s %9s %9s" class endpoints largest p99 "endpoint of the largest" flow signoff]
foreach class {scan sram port rest} {
  if {![dict exists $rows $class]} {
    puts $report [format "%-6s %9d %9s %9s  %-64s" $class 0 - - -]
    continue
  }
  set sorted [lsort -real -index 0 [dict get $rows $class]]
  set count [llength $sorted]
  set p99 [lindex $sorted [expr {int(ceil(0.99 * $count)) - 1}] 0]
  lassign [lindex $sorted end] largest name flow signoff
  puts $report [format "%-6s %9d %+9.3f %+9.3f  %-64s %9.3f %9.3f" $class $count $largest $p99 $name $flow $signoff]
}

puts $report ""
if {$failures} {
  puts $report "hold-correlation $::env(LEVEL) $::env(MODE) $::env(CORNER): FAIL ($failures)"
} else {
  puts $report "hold-correlation $::env(LEVEL) $::env(MODE) $::env(CORNER): done"
}
close $report
exit [expr {$failures ? 1 : 0}]
