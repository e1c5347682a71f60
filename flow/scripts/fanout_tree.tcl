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

  if {[info exists ::env(FANOUT_TREE_RING)] && [ring_centre] ne ""} {
    ring_tree $root $name $sinks $limit
    return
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

# the centre of the blocks named in FANOUT_TREE_RING, around which a top's cells stand in a ring
proc ring_centre {} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $::env(FANOUT_TREE_RING)} {
      set box [$inst getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# loads in a ring round blocks, taken in two arcs away from the driver. Each arc is cut into runs of
# neighbouring loads, and each buffer stands at the load of its run nearest the run's centre, so
# that no net of the tree spans the blocks: a tree of median cuts there put buffers on the far
# side of the ring and the reset went 9 mm round it to loads 1.4 mm from its driver
proc ring_tree {root name sinks limit} {
  set block [ord::get_db_block]
  lassign [ring_centre] centre_x centre_y
  set driver ""
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    utl::error FLW 971 "$name has no driver to start its ring from"
  }
  lassign [$driver getAvgXY] found source_x source_y
  set pi [expr {acos(-1)}]
  set start [expr {atan2($source_y - $centre_y, $source_x - $centre_x)}]
  set arcs {0 {} 1 {}}
  foreach sink $sinks {
    lassign $sink x y
    set offset [expr {fmod(atan2($y - $centre_y, $x - $centre_x) - $start + 4 * $pi, 2 * $pi)}]
    set arc [expr {$offset < $pi ? 0 : 1}]
    set key [expr {$arc == 0 ? $offset : 2 * $pi - $offset}]
    dict lappend arcs $arc [list $x $y [lindex $sink 2] $key]
  }

  set buffers 0
  set depth 0
  dict for {arc points} $arcs {
    if {[llength $points] == 0} {
      continue
    }
    set level 0
    set points [lsort -real -index 3 $points]
    while {[llength $points] > $limit} {
      set master [[ord::get_db] findMaster [expr {$level == 0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}]]
      set count [expr {([llength $points] + $limit - 1) / $limit}]
      set parents {}
      for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * [llength $points] / $count}]
        set last [expr {($part + 1) * [llength $points] / $count - 1}]
        set group [lrange $points $first $last]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group])}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group])}]
        set nearest [lindex $group 0]
        foreach point $group {
          if {abs([lindex $point 0] - $mean_x) + abs([lindex $point 1] - $mean_y) <
              abs([lindex $nearest 0] - $mean_x) + abs([lindex $nearest 1] - $mean_y)} {
            set nearest $point
          }
        }
        set label "${name}_ring_${arc}_${level}_$part"
        set buffer [odb::dbInst_create $block $master $label]
        set output [odb::dbNet_create $block $label]
        [$buffer findITerm X] connect $output
        $buffer setLocation [expr {round([lindex $nearest 0])}] [expr {round([lindex $nearest 1])}]
        $buffer setPlacementStatus PLACED
        foreach point $group {
          [lindex $point 2] connect $output
        }
        set key [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 3}]] / double([llength $group])}]
        lappend parents [list [lindex $nearest 0] [lindex $nearest 1] [$buffer findITerm A] $key]
        incr buffers
      }
      set points $parents
      incr level
    }

    # the arc's head, beside the driver
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set label "${name}_ring_${arc}_head"
    set head [odb::dbInst_create $block $master $label]
    set output [odb::dbNet_create $block $label]
    [$head findITerm X] connect $output
    $head setLocation [expr {round($source_x)}] [expr {round($source_y)}]
    $head setPlacementStatus PLACED
    foreach point $points {
      [lindex $point 2] connect $output
    }
    [$head findITerm A] connect $root
    incr buffers
    set depth [expr {max($depth, $level + 1)}]
  }
  puts "fanout tree: $name to [llength $sinks] loads in a ring, two arcs of $buffers buffers in $depth levels"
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
