# markers of the stricter antenna deck with their ratios: antenna_report.tcl LYRDB LIMIT_RATIO
lassign $argv path limit
if {$path eq "" || $limit eq ""} {
  puts stderr "usage: antenna_report.tcl LYRDB LIMIT_RATIO"
  exit 2
}
if {[catch {open $path} channel]} {
  puts stderr "no antenna report $path"
  exit 1
}
set text [read $channel]
close $channel
if {![regexp {<report-database>} $text] || ![regexp {<items>|<items/>} $text]} {
  puts stderr "unread antenna report $path"
  exit 1
}

set worst 0.0
set worst_rule ""
set over {}
set standing 0
foreach item [regexp -all -inline {<item>.*?</item>} $text] {
  regexp {<category>'?([^<']*)'?</category>} $item -> rule
  set ratio 0.0
  foreach {all value} [regexp -all -inline {\[#(?:\w+_ratio|sum_\w+)\] float: ([0-9.eE+-]+)} $item] {
    set ratio [expr {max($ratio, $value)}]
  }
  if {![string match Ant.* $rule]} {
    continue
  }
  if {$ratio > $worst} {
    set worst $ratio
    set worst_rule $rule
  }
  if {$ratio > $limit} {
    lappend over [format "%s %.1f" $rule $ratio]
  } else {
    incr standing
  }
}
set count [llength [regexp -all -inline {<item>} $text]]
puts [format "antenna: %d markers, worst ratio %.1f %s, %d at or under %s, %d over" $count $worst $worst_rule $standing $limit [llength $over]]
foreach line [lrange $over 0 19] {
  puts "FAIL $line"
}
exit [expr {[llength $over] > 0 ? 1 : 0}]
