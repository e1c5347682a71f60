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

# tree of buffers, each at the centre of its loads, from a root net to every load below it; buffers
# that repair put on the net before are taken out first. Inverters are followed where the root may
# not be taken inverted, and are loads where they may
proc fanout_tree {root name inverters_are_loads} {
  set block [ord::get_db_block]
  set limit 8
  set dead {}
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
      if {[regexp {^sg13g2_(buf|inv)_} $master -> kind] && !($kind eq "inv" && $inverters_are_loads)} {
        set output [[$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]] getNet]
        lappend todo [list $output [expr {$kind eq "inv" ? !$inverted : $inverted}]]
        odb::dbInst_destroy $inst
        lappend dead $output
        continue
      }
      if {$inverted} {
        utl::error FLW 970 "[$inst getName] takes $name inverted"
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
      $iterm disconnect
    }
  }
  foreach output [lsort -unique $dead] {
    odb::dbNet_destroy $output
  }

  set level 0
  set points $sinks
  set buffers 0
  while {[llength $points] > $limit} {
    set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
    set parents {}
    set part 0
    foreach group [split_points $points [expr {([llength $points] + $limit - 1) / $limit}]] {
      set label "${name}_tree_${level}_$part"
      set buffer [odb::dbInst_create $block $master $label]
      set output [odb::dbNet_create $block $label]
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
  puts "fanout tree: $name to [llength $sinks] loads through $buffers buffers in $level levels"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# each listed port from behind its port buffer
foreach port $::env(FANOUT_TREE_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set root $net
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set root [[[$iterm getInst] findITerm X] getNet]
    }
  }
  fanout_tree $root $port 0
}

# every net that reaches at least FANOUT_TREE_RESET_PINS register reset pins through buffers, from
# the driver or port buffer above those buffers, since repair strings a chain across the die
if {[info exists ::env(FANOUT_TREE_RESET_PINS)]} {
  set counts {}
  foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
      continue
    }
    set net [$pin getNet]
    while {[llength [$net getBTerms]] == 0} {
      set source [net_driver $net]
      if {$source eq "" || ![string match sg13g2_buf_* [[[$source getInst] getMaster] getName]]} {
        break
      }
      set above [[[$source getInst] findITerm A] getNet]
      if {[llength [$above getBTerms]] > 0} {
        break
      }
      set net $above
    }
    dict incr counts [$net getName]
  }
  dict for {name count} $counts {
    if {$count >= $::env(FANOUT_TREE_RESET_PINS)} {
      puts "fanout tree: $name reaches $count reset pins"
      fanout_tree [$block findNet $name] [string map {[ _ ] _ . _ $ _} $name] 1
    }
  }
}
