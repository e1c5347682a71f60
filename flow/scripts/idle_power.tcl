foreach name {TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC LOAD_SAIF IDLE_SAIF} {
  if {![file readable $::env($name)]} {
    puts stderr "missing $name: $::env($name)"
    exit 1
  }
}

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

# memories are left out, so only standard cells count
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
if {[llength $macros] != $::env(MACRO_COUNT)} {
  puts stderr "expected $::env(MACRO_COUNT) memories, found [llength $macros]"
  exit 1
}

# total power of a list of instances from the timer's power report, in watts
proc instances_power {instances} {
  sta::redirect_string_begin
  report_power -instances $instances -digits 6
  set text [sta::redirect_string_end]
  set total 0.0
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      set total [expr {$total + [lindex $line 3]}]
    }
  }
  return $total
}

# the simulator writes the activity of nets, while the timer takes it on pins, so each net's
# toggle density and duty go onto its drivers
proc annotate {file scope} {
  set channel [open $file]
  set lines [split [read $channel] "\n"]
  close $channel
  set scale 1.0
  set duration 0.0
  set stack {}
  set nets 0
  set annotated 0
  foreach line $lines {
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
      set scale [expr {$number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> time]} {
      set duration [expr {$time * $scale}]
    } elseif {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
      lappend stack $name
    } elseif {[regexp {^\(NET\s*$} $line]} {
      lappend stack ""
    } elseif {[regexp {^\)} $line]} {
      set stack [lrange $stack 0 end-1]
    } elseif {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)} $line -> name low high toggles]} {
      set path [join [lsearch -all -inline -not -exact $stack ""] /]
      if {[string first $scope $path] != 0} {
        continue
      }
      incr nets
      set inside [string trimleft [string range $path [string length $scope] end] /]
      set name [string map {"\\." "."} $name]
      if {$inside ne ""} {
        set name $inside/$name
      }
      set net [get_nets -quiet $name]
      if {$net eq "" || $low + $high == 0} {
        continue
      }
      set density [expr {$toggles / $duration}]
      set duty [expr {double($high) / ($low + $high)}]
      set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $drivers]} {
        set_power_activity -pins $drivers -density $density -duty $duty
        incr annotated
      }
      if {[llength $ports]} {
        set_power_activity -input_ports $ports -density $density -duty $duty
        incr annotated
      }
    }
  }
  if {$duration == 0.0 || $nets == 0} {
    error "no activity of $scope in $file"
  }
  return [list $nets $annotated $duration]
}

proc value_of {table key} {
  return [expr {[dict exists $table $key] ? [dict get $table $key] : 0.0}]
}

# power of every leaf instance, summed by level: the top's own cells, each partition's cells and
# the memories of each
proc level_power {partitions macros} {
  set memories {}
  foreach macro $macros {
    dict set memories [get_full_name $macro] 1
  }
  set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
  if {[llength $leaves] == 0} {
    error "no leaf instance"
  }
  sta::redirect_string_begin
  report_power -instances $leaves -digits 9
  set text [sta::redirect_string_end]
  set levels {}
  set counted 0
  foreach line [split $text "\n"] {
    if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} {
      continue
    }
    set name [lindex $line 4]
    set level $::env(TOP)
    foreach partition $partitions {
      if {[string first "$partition/" $name] == 0} {
        set level $partition
      }
    }
    set key "$level [expr {[dict exists $memories $name] ? "memories" : "cells"}]"
    dict set levels $key [expr {[value_of $levels $key] + [lindex $line 3]}]
    incr counted
  }
  if {$counted != [llength $leaves]} {
    error "power of $counted of [llength $leaves] leaf instances in the report"
  }
  return $levels
}

proc design_power {} {
  sta::redirect_string_begin
  report_power -digits 6
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[lindex $line 0] eq "Total"} {
      return [list [lindex $line 4] $text]
    }
  }
  error "no total in the power report"
}

set report [open $::env(REPORT) w]
set figures {}
foreach window {load idle} {
  lassign [annotate $::env([string toupper $window]_SAIF) $::env(SCOPE)] nets annotated duration
  set annotation "[format %.0f $duration] ns, $nets nets, $annotated annotated on their drivers"
  lassign [design_power] total table
  dict set figures ${window}_table $table
  set memories [expr {[llength $macros] ? [instances_power $macros] : 0.0}]
  dict set figures $window [expr {$total - $memories}]
  dict set figures ${window}_memories $memories
  dict set figures ${window}_annotation $annotation
  dict set figures ${window}_levels [level_power [lmap partition $partitions {get_full_name $partition}] $macros]
}

set load [dict get $figures load]
set idle [dict get $figures idle]
set ratio [expr {100.0 * $idle / $load}]
puts $report [format "%-28s %12s %12s" "" "load mW" "idle mW"]
puts $report [format "%-28s %12.3f %12.3f" "standard cells" [expr {1e3 * $load}] [expr {1e3 * $idle}]]
puts $report [format "%-28s %12.3f %12.3f" "memories, left out" [expr {1e3 * [dict get $figures load_memories]}] [expr {1e3 * [dict get $figures idle_memories]}]]
puts $report [format "idle standard-cell power %.1f%% of full load, limit %s%%" $ratio $::env(LIMIT_PCT)]
set failed [expr {$ratio > $::env(LIMIT_PCT)}]
if {$failed} {
  puts $report "FAIL idle power [format %.1f $ratio]% of full load, above $::env(LIMIT_PCT)%"
}
puts $report ""

# each level apart, the partitions by instance
puts $report [format "%-36s %12s %12s %8s" "level" "load mW" "idle mW" "idle"]
set rows [concat [list "$::env(TOP) cells"] [lmap partition $partitions {format "%s cells" [get_full_name $partition]}] \
  [list "$::env(TOP) memories"] [lmap partition $partitions {format "%s memories" [get_full_name $partition]}]]
foreach row $rows {
  set load_row [value_of [dict get $figures load_levels] $row]
  set idle_row [value_of [dict get $figures idle_levels] $row]
  set share [expr {$load_row > 0 ? [format %.1f%% [expr {100.0 * $idle_row / $load_row}]] : "-"}]
  puts $report [format "%-36s %12.3f %12.3f %8s" $row [expr {1e3 * $load_row}] [expr {1e3 * $idle_row}] $share]
}
foreach window {load idle} {
  set sum [tcl::mathop::+ {*}[dict values [dict get $figures ${window}_levels]]]
  set total [expr {[dict get $figures $window] + [dict get $figures ${window}_memories]}]
  puts $report [format "%s window: levels add up to %.3f mW against %.3f mW for the design" $window [expr {1e3 * $sum}] [expr {1e3 * $total}]]
  if {abs($sum - $total) > 0.01 * $total} {
    error "the levels of the $window window do not add up to the design's power"
  }
}
puts $report ""

foreach window {load idle} {
  puts $report "$window window: [dict get $figures ${window}_annotation]"
  puts $report [dict get $figures ${window}_table]
}
close $report
exit $failed
