# the partition's timing views against flat timing, port by port: TABLES_DIR TOLERANCE_NS CORNER...
# A view is optimistic where it gives an output later for hold or earlier for setup, or an input a
# later setup or an earlier hold requirement, than flat timing of the same wires
lassign $argv folder tolerance
set corners [lrange $argv 2 end]
if {$folder eq "" || $tolerance eq "" || [llength $corners] == 0} {
  puts stderr "usage: view_table.tcl TABLES_DIR TOLERANCE_NS CORNER..."
  exit 2
}

set excluded [expr {[info exists ::env(VIEW_EXCLUDED)] ? $::env(VIEW_EXCLUDED) : {}}]

proc read_table {path} {
  if {![file readable $path]} {
    puts stderr "missing table $path"
    exit 1
  }
  set channel [open $path]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    if {[llength $line] != 6} {
      puts stderr "unread line in $path: $line"
      exit 1
    }
    lassign $line port direction delay kind value
    if {$port in $::excluded} {
      continue
    }
    dict set rows "$port $direction $delay" $value
  }
  close $channel
  if {[dict size $rows] == 0} {
    puts stderr "empty table $path"
    exit 1
  }
  return $rows
}

set failures {}
if {[llength $excluded] > 0} {
  puts "not compared: [join $excluded {, }]"
}
puts [format "%-6s %-7s %-5s %8s %10s  %s" corner port check ports optimism_ns worst]
foreach corner $corners {
  set view [read_table $folder/view_$corner.txt]
  set flat [read_table $folder/flat_$corner.txt]
  set missing [llength [lmap key [dict keys $flat] {if {[dict exists $view $key]} continue; set key}]]
  if {$missing > 0} {
    lappend failures "FAIL $corner: $missing ports timed flat have no path through the view"
  }
  foreach direction {output input} {
    foreach delay {min max} {
      set worst ""
      set worst_port ""
      set count 0
      dict for {key flat_value} $flat {
        lassign $key port key_direction key_delay
        if {$key_direction ne $direction || $key_delay ne $delay || ![dict exists $view $key]} {
          continue
        }
        set difference [expr {[dict get $view $key] - $flat_value}]
        set optimism [expr {($direction eq "output") == ($delay eq "min") ? $difference : -$difference}]
        if {$worst eq "" || $optimism > $worst} {
          set worst $optimism
          set worst_port $port
        }
        incr count
      }
      set check [dict get {min hold max setup} $delay]
      if {$count == 0} {
        lappend failures "FAIL $corner $direction $check: no port compared"
        continue
      }
      puts [format "%-6s %-7s %-5s %8d %10.3f  %s" $corner $direction $check $count $worst $worst_port]
      if {$worst > $tolerance} {
        lappend failures [format "FAIL %s %s %s: the view is %.3f ns optimistic at %s" $corner $direction $check $worst $worst_port]
      }
    }
  }
}
foreach failure $failures {
  puts $failure
}
if {[llength $failures] > 0} {
  puts "view-correlation: FAIL"
  exit 1
}
puts "view-correlation: PASS"
