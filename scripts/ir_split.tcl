#!/usr/bin/env tclsh
package require json

proc limit_of {limits} {
  set file [open $limits]
  set text [read $file]
  close $file
  if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $text -> share]} {
    error "no ir_drop_pct in $limits"
  }
  return $share
}

# the newest report that holds the figure, with the check's own verdict
proc drop_of {reports} {
  set found {}
  foreach report [lsort -decreasing -command {apply {{a b} {expr {[file mtime $a] - [file mtime $b]}}}} $reports] {
    set file [open $report]
    set data [json::json2dict [read $file]]
    close $file
    if {![dict exists $data checks ir]} {
      continue
    }
    set check [dict get $data checks ir]
    if {[dict exists $check figures ir_drop_pct]} {
      set drop [dict get $check figures ir_drop_pct]
    } elseif {[dict exists $data figures ir_drop_pct]} {
      set drop [dict get $data figures ir_drop_pct]
    } else {
      continue
    }
    if {[catch {dict get $drop value} value] == 0} {
      set drop $value
    }
    set nets [lmap item [dict get $check items] { string cat [dict get $item name] " " [dict get $item text] }]
    return [list $drop [dict get $check status] $report $nets]
  }
  return {}
}

set total_limit [lindex $argv 0]
set failures 0
set total 0.0
set shares 0.0
puts [format "%-18s %9s %9s %-7s %s" level drop_pct share_pct signoff report]
# arguments: the total limit, then for each level its name, limits file and reports, the levels
# separated by --
set groups [list {}]
foreach argument [lrange $argv 1 end] {
  if {$argument eq "--"} {
    lappend groups {}
  } else {
    lset groups end [concat [lindex $groups end] [list $argument]]
  }
}
foreach group $groups {
  set reports [lassign $group level limits]
  if {[catch {limit_of $limits} share]} {
    puts "FAIL $level: $share"
    incr failures
    continue
  }
  set shares [expr {$shares + $share}]
  set reports [lmap report $reports { if {[file readable $report]} { set report } else continue }]
  set figure [drop_of $reports]
  if {$figure eq ""} {
    puts [format "%-18s %9s %9.2f %-7s %s" $level - $share - none]
    puts "FAIL $level: no sign-off report with a static IR drop figure"
    incr failures
    continue
  }
  lassign $figure drop status report nets
  set total [expr {$total + $drop}]
  puts [format "%-18s %9.3f %9.2f %-7s %s" $level $drop $share $status $report]
  foreach net $nets {
    puts "  $net"
  }
  if {$drop > $share} {
    puts "FAIL $level: [format %.3f $drop]% above its share of $share%"
    incr failures
  }
}

# the drops of the levels add at the partition's supply pins
if {$shares > $total_limit} {
  puts "FAIL the shares add to [format %.2f $shares]%, above $total_limit%"
  incr failures
}
puts [format "%-18s %9.3f %9.2f" total $total $total_limit]
if {$failures} {
  puts "ir-split: FAIL"
  exit 1
}
puts "ir-split: PASS"
