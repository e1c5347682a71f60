set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::lockup_master [$db findMaster sg13g2_dllrq_1]
set ::tie_master [$db findMaster sg13g2_tiehi]
set ::buffer_master [$db findMaster sg13g2_buf_2]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the port that a clock net comes from, through buffers and clock gates
proc clock_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# a flop that takes its data from a constant or from a register of another clock may be the first
# stage of a synchronizer, which must not drive a scan output
proc is_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set source [driver $net]
  if {$source eq ""} {
    return 1
  }
  set inst [$source getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 1
  }
  set clock [$inst findITerm CLK]
  return [expr {$clock ne "NULL" && [clock_root [$clock getNet]] ne [clock_root [[$flop findITerm CLK] getNet]]}]
}

# a flop whose reset pin is tied inactive holds an unknown value after reset
proc is_reset {flop} {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set source [driver $net]
  return [expr {$source eq "" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}]
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near {inst location} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $location x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# lockup latch, open while the launching clock is low, between flops on different clock nets and
# in front of a partition, so that a later clock never takes the next bit
proc lockup {name net clock location} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set tie [odb::dbInst_create $block $::tie_master "${name}_tie"]
  place_near $latch $location
  place_near $tie $location
  set high [odb::dbNet_create $block "${name}_reset"]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  return $output
}

proc port_buffer {name input output location} {
  set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  place_near $buffer $location
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $output
}

# scan flops by the net on their clock pin, each group in rows of 40 um swept east and west in turn
set band [expr {40 * $dbu}]
set groups {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  dict lappend groups [$clock getName] [list $row $key $inst]
}

# groups from west to east by their mean x, so that a chain moves on to a neighbouring group
set placed {}
dict for {clock members} $groups {
  set sum 0.0
  foreach member $members {
    set sum [expr {$sum + [lindex [[lindex $member 2] getLocation] 0]}]
  }
  lappend placed [list [expr {$sum / [llength $members]}] $clock]
}
set order {}
foreach group [lsort -real -index 0 $placed] {
  set clock [lindex $group 1]
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 [dict get $groups $clock]]] {
    lappend order [lindex $member 2]
  }
}

# chains in scan input order, each the next equal share of the sweep
set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains == 0 || [llength $order] < 2 * $chains} {
  utl::error FLW 960 "[llength $order] scan flops for $chains scan inputs"
}
set members {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend members [lrange $order [expr {($chain * [llength $order]) / $chains}] [expr {(($chain + 1) * [llength $order]) / $chains - 1}]]
}

# the loads of each scan input, past its port buffer, follow the chain: a partition's own chain
# segment at the top, nothing in a partition
set ::followers {}
set ::heads {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $bterm connect $net
  }
  set loads {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set net [[$inst findITerm X] getNet]
        lappend todo $net
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    $iterm disconnect
  }

  # an input that drove nothing has no port buffer yet
  if {$net eq [$bterm getNet]} {
    set head [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    port_buffer "scan_in_${chain}_buffer" $net $head [pin_location $bterm]
    set net $head
  }
  lappend ::followers $loads
  lappend ::heads $net
}

# a chain that ends at a scan output ends on the flop of the busiest clock port that lies nearest
# to it, so that the output path is short and starts at the clock root, and on one with a reset, so
# that the output is known after reset
set root_counts {}
foreach flop $order {
  dict incr root_counts [clock_root [[$flop findITerm CLK] getNet]]
}
set main_root [lindex [lsort -stride 2 -index 1 -integer -decreasing $root_counts] 0]
set tails {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[llength [lindex $::followers $chain]] > 0} {
    continue
  }
  lassign [pin_location [$block findBTerm "scan_out\[$chain\]"]] px py
  set best ""
  for {set other 0} {$other < $chains} {incr other} {
    foreach flop [lindex $members $other] {
      if {$flop in $tails || [is_first_stage $flop] || ![is_reset $flop] ||
          [clock_root [[$flop findITerm CLK] getNet]] ne $main_root} {
        continue
      }
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $px) + abs($fy - $py)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $flop $other]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "no flop of $main_root can end scan chain $chain"
  }
  lassign $best distance flop other
  set list [lindex $members $other]
  set list [lreplace $list [lsearch -exact $list $flop] [lsearch -exact $list $flop]]
  lset members $other $list
  lset members $chain [concat [lindex $members $chain] [list $flop]]
  lappend tails $flop
}

# the scan inputs' delays are given against the busiest clock port, so each chain starts on the
# first flop of that clock in its share: one of another clock would take the input as a crossing
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  set head -1
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set flop [lindex $flops $i]
    if {[clock_root [[$flop findITerm CLK] getNet]] eq $main_root && ![is_first_stage $flop]} {
      set head $i
      break
    }
  }
  if {$head < 0} {
    utl::error FLW 964 "no flop of $main_root can start scan chain $chain"
  }
  if {$head > 0} {
    set flop [lindex $flops $head]
    lset members $chain [linsert [lreplace $flops $head $head] 0 $flop]
  }
}

# a latch never follows a synchronizer's first stage either, since that stage must feed nothing but
# the next: such a flop trades places with the nearest earlier one of its own clock net
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  set last [expr {[llength $flops] - 1}]
  for {set i 0} {$i <= $last} {incr i} {
    set flop [lindex $flops $i]
    set clock [[$flop findITerm CLK] getNet]
    if {$i < $last} {
      set latched [expr {[[[lindex $flops [expr {$i + 1}]] findITerm CLK] getNet] ne $clock}]
    } else {
      set latched [expr {[llength [lindex $::followers $chain]] > 0}]
    }
    if {!$latched || ![is_first_stage $flop]} {
      continue
    }
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      set other [lindex $flops $j]
      if {[[$other findITerm CLK] getNet] ne $clock} {
        set j -1
        break
      }
      if {![is_first_stage $other]} {
        break
      }
    }
    if {$j < 0} {
      utl::error FLW 963 "[$flop getName] ends a run of synchronizer stages in front of a lockup latch"
    }
    lset flops $i $other
    lset flops $j $flop
  }
  lset members $chain $flops
}

set latches 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $members $chain]
  lappend lengths [llength $flops]
  set net [lindex $::heads $chain]
  set previous ""
  set step 0
  foreach flop $flops {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous ne "" && [[$previous findITerm CLK] getNet] ne $clock} {
      set net [lockup "scan_lockup_${chain}_$step" $net [[$previous findITerm CLK] getNet] [$previous getLocation]]
      incr latches
      incr step
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$flop findITerm Q] getNet]
    set previous $flop
  }

  # the latch in front of a partition stands at its pin, where it starts the half cycle that it
  # leaves for the wire
  set loads [lindex $::followers $chain]
  if {[llength $loads] > 0} {
    set net [lockup "scan_lockup_${chain}_$step" $net [[$previous findITerm CLK] getNet] [lrange [[lindex $loads 0] getAvgXY] 1 2]]
    incr latches
    foreach iterm $loads {
      $iterm connect $net
    }
    continue
  }

  # the scan output takes the chain's end in place of its tie, through its port buffer
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set output [$bterm getNet]
  set source [driver $output]
  set input ""
  while {$source ne "" && [is_buffer [$source getInst]]} {
    set input [[$source getInst] findITerm A]
    set source [driver [$input getNet]]
  }
  if {$source eq "" || ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} {
    utl::error FLW 962 "scan_out\[$chain\] is driven by logic, not by a tie"
  }
  if {$input ne ""} {
    $input disconnect
    $input connect $net
  } else {
    $source disconnect
    port_buffer "scan_out_${chain}_buffer" $net $output [pin_location $bterm]
  }
}

# ties left without a load
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      break
    }
  }
}
puts "scan chains: $chains of [::tcl::mathfunc::min {*}$lengths] to [::tcl::mathfunc::max {*}$lengths] flops, $latches lockup latches"
