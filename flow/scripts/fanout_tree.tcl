set block [ord::get_db_block]

# points are {x y iterm}; a share of the parts goes to each side of a median cut across the longer
# extent, so that every part gets at most one point more than another
proc split_points {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $index $points]
  set left_parts [expr {$parts / 2}]
  set count [expr {([llength $points] * $left_parts + $parts / 2) / $parts}]
  return [concat [split_points [lrange $sorted 0 [expr {$count - 1}]] $left_parts] \
                 [split_points [lrange $sorted $count end] [expr {$parts - $left_parts}]]]
}

# tree of buffers, each at the centre of its loads, from the port's buffer to every load of the
# net; buffers that repair put on the net before are taken out first
set limit 8
set dead {}
foreach port $::env(FANOUT_TREE_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set root $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm X] getNet]
    }
  }

  set sinks {}
  set todo [list [list $root 0]]
  while {[llength $todo] > 0} {
    lassign [lindex $todo 0] current inverted
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        lappend todo [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        odb::dbInst_destroy $inst
        lappend dead $output
        continue
      }
      if {$inverted} {
        utl::error FLW 970 "[$inst getName] takes $port inverted"
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
      $iterm disconnect
    }
  }
  foreach output [lsort -unique $dead] {
    odb::dbNet_destroy $output
  }
  set dead {}

  set level 0
  set points $sinks
  set buffers 0
  while {[llength $points] > $limit} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set parents {}
    set part 0
    foreach group [split_points $points [expr {([llength $points] + $limit - 1) / $limit}]] {
      set name "${port}_tree_${level}_$part"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm X] connect $output
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach point $group {
        [lindex $point 2] connect $output
      }
      lappend parents [list $x $y [$buffer findITerm A]]
      incr part
      incr buffers
    }
    set points $parents
    incr level
  }
  foreach point $points {
    [lindex $point 2] connect $root
  }
  puts "fanout tree: $port to [llength $sinks] loads through $buffers buffers in $level levels"
}
