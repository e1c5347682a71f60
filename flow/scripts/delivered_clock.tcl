foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC FLAT_SDC} {
  if {![file readable $::env($name)]} {
    puts stderr "missing $name: $::env($name)"
    exit 1
  }
}

# loaded as flat-timing loads both levels, one corner a session
set corner $::env(CORNER)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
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
read_sdc $::env(FLAT_SDC)

proc clock_arrival {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc register_clock {name} {
  if {[dict exists $::registers $name]} {
    return [dict get $::registers $name]
  }
  return ""
}

# flops of each clock, by name
set registers {}
foreach {clock patterns} $::env(CLOCK_PINS) {
  foreach cell [all_registers -edge_triggered -clock [get_clocks $clock]] {
    dict set registers [get_full_name $cell] $clock
  }
}

set report [open $::env(REPORT) w]
set mode [file rootname [file tail $::env(SDC)]]
puts $report "mode $mode, corner $corner, top $::env(TOP_NETLIST), partition $::env(PARTITION_NETLIST) x [llength $partitions]"
puts $report [format "%-24s %-36s %10s %10s %10s %6s %6s %6s %10s" pin first_cell late early slew pins own other skew]
set failures {}
foreach {clock patterns} $::env(CLOCK_PINS) {
  foreach partition $partitions {
    set instance [get_full_name $partition]
    set clock_pin $instance/$clock

    # the first cell behind the clock pin, port diodes left out
    set cells {}
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $clock_pin] -filter "direction == input"] {
      if {[llength [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]} {
        lappend cells $pin
      }
    }
    if {[llength $cells] != 1} {
      lappend failures "FAIL $clock_pin: [llength $cells] clock cells behind the pin"
      continue
    }
    set first [lindex $cells 0]
    set late [get_property $first arrival_max_rise]
    set early [get_property $first arrival_min_rise]
    set slew [get_property $first slew_max_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || $late < 0} {
      lappend failures "FAIL $clock_pin: no $clock arrival at [get_full_name $first]"
      continue
    }

    # register paths across the pins, each end at a flop of this clock
    set pins [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]]
    foreach pattern $patterns {
      if {[llength [get_pins -quiet $instance/$pattern]] == 0} {
        lappend failures "FAIL $clock_pin: no pin $instance/$pattern"
      }
    }
    set inside {}
    set outside {}
    set paths 0
    foreach pin $pins {
      set pairs {}
      foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pairs [get_cells -of_objects [get_property $path startpoint]] [get_cells -of_objects [get_property $path endpoint]]
      }
      foreach {start end} $pairs {
        if {[register_clock [get_full_name $start]] ne $clock || [register_clock [get_full_name $end]] ne $clock} {
          continue
        }
        if {[string match $instance/* [get_full_name $start]]} {
          lassign [list $start $end] own other
        } else {
          lassign [list $end $start] own other
        }
        dict set inside [get_full_name $own] [clock_arrival $own]
        dict set outside [get_full_name $other] [clock_arrival $other]
        incr paths
      }
    }
    if {$paths == 0} {
      lappend failures "FAIL $clock_pin: no register path across the pins to measure the skew"
      continue
    }
    set skew [expr {[mean [dict values $inside]] - [mean [dict values $outside]]}]
    puts $report [format "%-24s %-36s %10.6f %10.6f %10.6f %6d %6d %6d %+10.6f" $clock_pin [get_full_name $first] $late $early $slew \
      [llength $pins] [dict size $inside] [dict size $outside] $skew]
  }
}

foreach failure $failures {
  puts $report $failure
}
if {[llength $failures]} {
  puts $report "delivered-clock $mode $corner: FAIL"
} else {
  puts $report "delivered-clock $mode $corner: PASS"
}
close $report
exit [expr {[llength $failures] ? 1 : 0}]
