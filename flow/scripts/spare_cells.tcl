set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one group of each mix, about SPARE_SHARE of the cells placed so far
set masters {}
foreach {kind name} $::env(SPARE_MIX) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "spare master $name not found"
  }
  lappend masters $kind $master
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK" && ![[$inst getMaster] isFiller]} {
    incr cells
  }
}
set groups [expr {int(ceil($cells * $::env(SPARE_SHARE) / ([llength $masters] / 2)))}]

# clock of the spare flops, behind a gate that is seldom open
set gates [lmap inst [$block getInsts] {
  expr {[string match $::env(SPARE_CLOCK_GATE) [$inst getName]] ? $inst : [continue]}
}]
if {[llength $gates] != 1} {
  utl::error FLW 961 "[llength $gates] clock gates match $::env(SPARE_CLOCK_GATE), expected one"
}
set spare_clock [[[lindex $gates 0] findITerm GCLK] getNet]

# blocked areas: macros and hardened partitions with their keep-outs
set halo_x [expr {round($::env(MACRO_KEEPOUT_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_KEEPOUT_Y) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x y blocked} {
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# a grid over the core, refined until enough of its points lie outside the blocked areas
set aspect [expr {[$core dx] / double([$core dy])}]
for {set rows 1} {1} {incr rows} {
  set columns [expr {max(1, round($rows * $aspect))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
      set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / $rows)}]
      if {[is_free $x $y $blocked]} {
        lappend points [list $x $y]
      }
    }
  }
  if {[llength $points] >= $groups} {
    break
  }
}

# every n-th free point, so that the groups spread over the whole grid
set step [expr {[llength $points] / double($groups)}]
set tielo [$db findMaster sg13g2_tielo]
set tiehi [$db findMaster sg13g2_tiehi]
for {set group 0} {$group < $groups} {incr group} {
  lassign [lindex $points [expr {int($group * $step)}]] x y

  set low_cell [odb::dbInst_create $block $tielo spare_${group}_tielo]
  set high_cell [odb::dbInst_create $block $tiehi spare_${group}_tiehi]
  set low [odb::dbNet_create $block spare_${group}_low]
  set high [odb::dbNet_create $block spare_${group}_high]
  [$low_cell findITerm L_LO] connect $low
  [$high_cell findITerm L_HI] connect $high
  set placed [list $low_cell $high_cell]

  foreach {kind master} $masters {
    set inst [odb::dbInst_create $block $master spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $spare_clock}
        RESET_B {$iterm connect $high}
        default {$iterm connect $low}
      }
    }
    lappend placed $inst
  }

  # a group stands in a row of its own cells, legalized by detailed placement
  set offset 0
  foreach inst $placed {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [[$inst getMaster] getWidth]}]

    # spare flops stay free of dont_touch, which would stop the tree builder on their clock
    if {![string match *_flop* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
global_connect
puts "spare cells: $groups groups of [expr {[llength $masters] / 2 + 2}] cells, $cells cells before them, flops clocked by [$spare_clock getName]"
