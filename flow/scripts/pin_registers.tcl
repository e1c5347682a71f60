set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout_x [expr {round($::env(MACRO_KEEPOUT_X) * $dbu)}]
set keepout_y [expr {round($::env(MACRO_KEEPOUT_Y) * $dbu)}]

# flops that drive an sram input or take an sram output, with the mean place of their pins
set targets {}
foreach macro [$block getInsts] {
  if {![string match RM_* [[$macro getMaster] getName]]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $macro || ![string match sg13g2_sdf* [[$flop getMaster] getName]] || [$flop getPlacementStatus] eq "FIRM"} {
        continue
      }
      if {[$iterm isOutputSignal] != [$other isInputSignal] || [[$other getMTerm] getName] eq "SCD"} {
        continue
      }

      # just outside the keep-out, on the side of the macro that holds the pin
      set side [lindex [lsort -real -index 0 [list \
        [list [expr {abs($y - [$box yMin])}] $x [expr {[$box yMin] - $keepout_y}]] \
        [list [expr {abs($y - [$box yMax])}] $x [expr {[$box yMax] + $keepout_y}]] \
        [list [expr {abs($x - [$box xMin])}] [expr {[$box xMin] - $keepout_x}] $y] \
        [list [expr {abs($x - [$box xMax])}] [expr {[$box xMax] + $keepout_x}] $y]]] 0]
      dict lappend targets $flop [lrange $side 1 2]
    }
  }
}

# free sites of every row, as sorted spans
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set spans $row [list [list [$box xMin] [$box xMax]]]
}

proc take {spans row x width} {
  set kept {}
  foreach span [dict get $spans $row] {
    lassign $span start end
    if {$x >= $start && $x + $width <= $end} {
      if {$x > $start} {
        lappend kept [list $start $x]
      }
      if {$x + $width < $end} {
        lappend kept [list [expr {$x + $width}] $end]
      }
    } else {
      lappend kept $span
    }
  }
  dict set spans $row $kept
  return $spans
}

# nearest free site to each flop's target
set placed 0
set worst 0
foreach {flop points} $targets {
  set tx [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set ty [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  set width [[$flop getMaster] getWidth]
  set best {}
  foreach row [dict keys $spans] {
    set box [$row getBBox]
    set row_y [$box yMin]
    set step [[$row getSite] getWidth]
    set dy [expr {abs(($row_y + [$box dy] / 2) - $ty)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    foreach span [dict get $spans $row] {
      lassign $span start end
      if {$end - $start < $width} {
        continue
      }
      set x [expr {min(max($tx - $width / 2, $start), $end - $width)}]
      set x [expr {$start + (($x - $start) / $step) * $step}]
      set cost [expr {$dy + abs($x + $width / 2 - $tx)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $row $x $row_y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 950 "no free site for the sram pin register [$flop getName]"
  }
  lassign $best cost row x row_y
  set spans [take $spans $row $x $width]
  $flop setOrient [$row getOrient]
  $flop setLocation $x $row_y
  $flop setPlacementStatus FIRM
  set worst [expr {max($worst, $cost)}]
  incr placed
}
puts "sram pin registers: $placed placed, farthest [format %.1f [expr {$worst / double($dbu)}]] um from its pins"
