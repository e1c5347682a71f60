foreach name {NETLIST SDC FLOW_SPEF_SLOW FLOW_SPEF_FAST SIGNOFF_SPEF_SLOW SIGNOFF_SPEF_FAST} {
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
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# each source's parasitics at both corners; a later read replaces an earlier one net by net
proc load_parasitics {source} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env([string toupper $source]_SPEF_[string toupper $corner])
  }
}
load_parasitics signoff

set ::clock_tree_built 1
read_sdc $::env(SDC)

set count $::env(COUNT)
set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL), functional mode, netlist $::env(NETLIST)"
puts $report "flow: $::env(FLOW_SPEF_SLOW) (slow), $::env(FLOW_SPEF_FAST) (fast)"
puts $report "sign-off: $::env(SIGNOFF_SPEF_SLOW) (slow), $::env(SIGNOFF_SPEF_FAST) (fast)"
set failures 0

proc endpoint_slack {delay corner pin} {
  set slack ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner -to $pin -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# drivers without parasitics, which must be no more with the flow's file than with sign-off's
proc unannotated {source} {
  upvar report report
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  set total 0
  foreach {all missing kind} [regexp -all -inline {Found (\d+) (\w+ )?unannotated drivers} $annotation] {
    puts $report "$source: [string trim "$missing $kind"] unannotated drivers"
    incr total $missing
  }
  return $total
}
set signoff_unannotated [unannotated signoff]

# the worst endpoints by sign-off's slack, setup at slow and hold at fast. A path found is freed by
# the next search, so the nets of the worst setup paths are taken at once
set endpoints {}
set names {}
foreach {check delay corner} {setup max slow hold min fast} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count $count \
             -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  foreach path $paths {
    lappend rows [list [get_property $path slack] [get_property $path endpoint]]
  }
  dict set endpoints $check [lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]]
  if {[llength $rows] < $count} {
    puts $report "FAIL $check: only [llength $rows] endpoints timed"
    incr failures
  }
  if {$check eq "setup"} {
    foreach path [lrange $paths 0 4] {
      # points without a pin or net (the clock's source) come back as NULL
      foreach point [get_property $path points] {
        if {$point eq "NULL" || [set pin [get_property $point pin]] eq "NULL"} {
          continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL}} {
          lappend names [get_full_name $net]
        }
      }
    }
  }
}
set names [lsort -unique $names]

# the same endpoints with the flow's parasitics
load_parasitics flow
if {[unannotated flow] > $signoff_unannotated} {
  puts $report "FAIL the flow's file leaves more drivers without parasitics than sign-off's"
  incr failures
}
foreach {check delay corner} {setup max slow hold min fast} {
  puts $report ""
  puts $report "$check at $corner, $count worst endpoints by sign-off's slack (ns)"
  puts $report [format "%-72s %9s %9s %9s" endpoint flow signoff diff]
  set largest ""
  foreach row [dict get $endpoints $check] {
    lassign $row signoff pin
    set flow [endpoint_slack $delay $corner $pin]
    if {$flow eq ""} {
      puts $report "FAIL $check: [get_full_name $pin] has no path with the flow's parasitics"
      incr failures
      continue
    }
    set diff [expr {$flow - $signoff}]
    if {$largest eq "" || $diff > $largest} {
      set largest $diff
    }
    puts $report [format "%-72s %9.3f %9.3f %+9.3f" [get_full_name $pin] $flow $signoff $diff]
  }
  if {$largest ne ""} {
    puts $report [format "%s worst flow minus sign-off: %+.3f ns" $check $largest]
  }
}

# sign-off's parasitics again must give its first slack back, or the reads did not replace each other
load_parasitics signoff
lassign [lindex [dict get $endpoints setup] 0] signoff pin
set again [endpoint_slack max slow $pin]
if {$again eq "" || abs($again - $signoff) > 0.001} {
  puts $report "FAIL sign-off's slack at [get_full_name $pin] was $signoff ns, and $again ns when read again"
  incr failures
}

# wire capacitance and resistance of the largest nets on the worst setup paths, as each file has them
proc spef_nets {file names} {
  set channel [open $file]
  set scale 1.0
  set map {}
  set figures {}
  set net ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
      set scale [expr {$value * [dict get {PF 1000.0 FF 1.0} [string toupper $unit]]}]
    } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> id name]} {
      dict set map *$id $name
    } elseif {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> id total]} {
      set name [expr {[dict exists $map $id] ? [dict get $map $id] : $id}]
      set net [expr {$name in $names ? $name : ""}]
      if {$net ne ""} {
        dict set figures $net [list [expr {$total * $scale}] 0.0 0]
      }
      set section ""
    } elseif {$net ne "" && [regexp {^\*(CAP|RES|CONN)} $line -> section]} {
    } elseif {$net ne "" && [string match {\*END*} $line]} {
      set net ""
    } elseif {$net ne "" && $section eq "RES" && [llength $line] == 4} {
      lassign [dict get $figures $net] cap ohms segments
      dict set figures $net [list $cap [expr {$ohms + [lindex $line 3]}] [expr {$segments + 1}]]
    }
  }
  close $channel
  return $figures
}

set flow_nets [spef_nets $::env(FLOW_SPEF_SLOW) $names]
set signoff_nets [spef_nets $::env(SIGNOFF_SPEF_SLOW) $names]
set rows {}
foreach name $names {
  if {[dict exists $flow_nets $name] && [dict exists $signoff_nets $name]} {
    lappend rows [list $name {*}[dict get $flow_nets $name] {*}[dict get $signoff_nets $name]]
  }
}
set rows [lrange [lsort -real -decreasing -index 4 $rows] 0 $::env(NET_COUNT)-1]
puts $report ""
puts $report "largest nets on the 5 worst setup paths at slow, wire and coupling capacitance (fF) and resistance (ohm)"
puts $report [format "%-44s %9s %9s %7s %9s %9s %7s %8s %8s" net flow_c signoff_c ratio flow_r signoff_r ratio flow_seg signoff_seg]
foreach row $rows {
  lassign $row name flow_cap flow_ohms flow_count signoff_cap signoff_ohms signoff_count
  puts $report [format "%-44s %9.2f %9.2f %7.3f %9.1f %9.1f %7.3f %8d %8d" $name $flow_cap $signoff_cap \
    [expr {$signoff_cap > 0 ? $flow_cap / $signoff_cap : 0}] $flow_ohms $signoff_ohms \
    [expr {$signoff_ohms > 0 ? $flow_ohms / $signoff_ohms : 0}] $flow_count $signoff_count]
}
if {[llength $rows] == 0} {
  puts $report "FAIL no net of the worst paths found in both files"
  incr failures
}

puts $report ""
if {$failures} {
  puts $report "extraction-correlation $::env(LEVEL): FAIL ($failures)"
} else {
  puts $report "extraction-correlation $::env(LEVEL): done"
}
close $report
exit [expr {$failures ? 1 : 0}]
