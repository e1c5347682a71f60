source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

source $::env(FLOW_SCRIPTS)/via_resistance.tcl
source $::env(FLOW_SCRIPTS)/corner_spef.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set max_fanout $::env(ECO_MAX_FANOUT)
set record [open $::env(ECO_RECORD) w]

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc pin_net {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $inst_name/$pin has no net"
  }
  return $net
}

# the start's net of a reference in the patch
proc net_of {reference} {
  set block [ord::get_db_block]
  lassign [split $reference :] kind name
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    new {
      set net [$block findNet $name]
    }
    q {
      set net [pin_net $name Q]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    pin {
      set slash [string last / $name]
      set net [pin_net [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
    }
    default {
      error "eco: reference of unknown kind $reference"
    }
  }
  if {$net eq "NULL"} {
    error "eco: no net for $reference"
  }
  return $net
}

# start state, for the record's figures and the route
remove_fillers
set before [cell_states]
set start_nets {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_nets [$net getName] [lsort $pins]
}
set start_unloaded {}
foreach inst [$block getInsts] {
  set outputs 0
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [sinks $net] > 0} {
        set loaded 1
      }
    }
  }
  if {$outputs > 0 && !$loaded} {
    dict set start_unloaded [$inst getName] 1
  }
}
global_route -start_incremental

# new nets, the cone's cells and the new registers as scan flops
foreach name [concat $eco_nets $eco_flop_nets] {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin reference
    [$inst findITerm $pin] connect [net_of $reference]
  }
  puts $record "added cell $name $master"
}
set scan_master [$db findMaster $::env(ECO_SCAN_FLOP)]
foreach flop $eco_flops {
  lassign $flop name master d_reference clock_like reset_reference q_net
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm D] connect [net_of $d_reference]
  [$inst findITerm Q] connect [$block findNet $q_net]
  puts $record "added flop $name $::env(ECO_SCAN_FLOP)"
}

# the changed registers take their new next state
foreach rewire $eco_rewired {
  lassign $rewire name reference
  set iterm [[$block findInst $name] findITerm D]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [net_of $reference]
  puts $record "reconnected $name/D from [$old getName] to [[net_of $reference] getName]"
}

# gates left without a load are swept, with the diodes on their nets, until none is left. A gate
# that had no load in the start stays
set removed {}
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$master getType] ne "CORE"} {
      continue
    }
    if {[lsearch -glob $::env(ECO_KEEP_MASTERS) [$master getName]] >= 0} {
      continue
    }
    set outputs 0
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getName] ne $::env(PORT_DIODE_CELL)} {
          set loaded 1
        }
      }
    }
    if {$outputs > 0 && !$loaded && ![dict exists $start_unloaded [$inst getName]]} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} {
    break
  }
  foreach inst $dead {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $::env(PORT_DIODE_CELL)} {
          lappend removed "[[$load getInst] getName] $::env(PORT_DIODE_CELL)"
          odb::dbInst_destroy [$load getInst]
        }
      }
    }
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}
foreach entry $removed {
  puts $record "removed cell $entry"
}

# a first place for each new cell: the mean of the cells that it connects to, repeated until the
# new cells settle between their fixed neighbours
set new_insts {}
foreach cell $eco_cells {
  lappend new_insts [$block findInst [lindex $cell 0]]
}
foreach flop $eco_flops {
  lappend new_insts [$block findInst [lindex $flop 0]]
}
set settle_skip {CLK RESET_B SCD SCE VDD VSS}
proc settle {new_insts anchors rounds} {
  set position {}
  set fixed {}
  foreach inst $new_insts {
    dict set position [$inst getName] {}
  }
  foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getName] in $::settle_skip} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {![dict exists $position [$neighbour getName]]} {
          dict lappend fixed [$inst getName] [center $neighbour]
        }
      }
    }
  }
  dict for {name points} $anchors {
    foreach point $points {
      dict lappend fixed $name $point
    }
  }
  set all {}
  dict for {name points} $fixed {
    lappend all {*}$points
  }
  set sum_x 0
  set sum_y 0
  foreach point $all {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set middle [list [expr {$sum_x / max(1, [llength $all])}] [expr {$sum_y / max(1, [llength $all])}]]
  foreach inst $new_insts {
    dict set position [$inst getName] $middle
  }
  for {set round 0} {$round < $rounds} {incr round} {
    foreach inst $new_insts {
      set points [expr {[dict exists $fixed [$inst getName]] ? [dict get $fixed [$inst getName]] : {}}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] in $::settle_skip} {
          continue
        }
        foreach other [$net getITerms] {
          set name [[$other getInst] getName]
          if {$name ne [$inst getName] && [dict exists $position $name]} {
            lappend points [dict get $position $name]
          }
        }
      }
      if {[llength $points] == 0} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      dict set position [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
  }
  return $position
}
set position [settle $new_insts {} 40]

# each new flop on a leaf of its register's gated branch that has a free load and clocks no port
# register, the nearest first; then reset, scan enable and chain
set port_registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  # the port's own buffer sits between it and its register
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] eq "SIGNAL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  foreach port_net $nets {
    foreach iterm [$port_net getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential] && [[$iterm getMTerm] getName] in {D Q}} {
        dict set port_registers [[$iterm getInst] getName] 1
      }
    }
  }
}
puts "eco: [dict size $port_registers] port registers"
proc leaf_clocks_ports {net port_registers} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $port_registers [[$iterm getInst] getName]]} {
      return 1
    }
  }
  return 0
}

proc tree_nets {root_net} {
  set nets [list $root_net]
  set queue [list $root_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $nets
}

proc tree_root {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc nearest {nets point max_fanout} {
  set best NULL
  set best_distance 1e18
  foreach net $nets {
    if {[sinks $net] >= $max_fanout} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set d [distance [center $driver] $point]
    if {$d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  return $best
}

set scan_enable_nets {}
set reset_trees {}
set anchors {}
foreach flop $eco_flops {
  lassign $flop name master d_reference clock_like reset_reference q_net
  set inst [$block findInst $name]
  set point [dict get $position $name]

  set like_clock [pin_net $clock_like CLK]
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$like_clock getName] -> root]} {
    error "eco: $clock_like is not clocked from a leaf of the tree"
  }
  set leaves {}
  foreach net [$block getNets] {
    if {[regexp "^clknet_leaf_\\d+_[string map {[ \\[ ] \\]} $root]\$" [$net getName]] && ![leaf_clocks_ports $net $port_registers]} {
      lappend leaves $net
    }
  }
  set leaf [nearest $leaves $point $max_fanout]
  if {$leaf eq "NULL"} {
    error "eco: no leaf of $root with a free load for $name"
  }
  [$inst findITerm CLK] connect $leaf
  dict lappend anchors $name [center [driver_of $leaf]]
  puts $record "clocked $name from [$leaf getName] ([expr {[sinks $leaf]}] loads)"

  set reset_like [pin_net [string range $reset_reference 6 end] RESET_B]
  set reset_root [tree_root $reset_like]
  if {![dict exists $reset_trees [$reset_root getName]]} {
    dict set reset_trees [$reset_root getName] [tree_nets $reset_root]
  }
  set reset [nearest [dict get $reset_trees [$reset_root getName]] $point $max_fanout]
  if {$reset eq "NULL"} {
    error "eco: no net of the reset tree of [$reset_root getName] with a free load for $name"
  }
  [$inst findITerm RESET_B] connect $reset
  puts $record "reset $name from [$reset getName]"
}

set scan_enable_nets {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE" && [[[$iterm getInst] getMaster] getName] eq $::env(ECO_SCAN_FLOP)} {
      lappend scan_enable_nets $net
      break
    }
  }
}
# the flops stand at their leaf buffers, which bounds the clock's slew at them, and the gates
# settle again between them and their fixed neighbours
set new_gates {}
foreach cell $eco_cells {
  lappend new_gates [$block findInst [lindex $cell 0]]
}
foreach flop $eco_flops {
  set name [lindex $flop 0]
  lassign [lindex [dict get $anchors $name] 0] x y
  set inst [$block findInst $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set position [settle $new_gates {} 40]
foreach flop $eco_flops {
  set name [lindex $flop 0]
  dict set position $name [lindex [dict get $anchors $name] 0]
}

# the chain segments of the start, traced from each scan input through the scan inputs of flops,
# lockup latches and the buffers and inverter pairs that repair put between them
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" || ($pin eq "D" && [string match scan_lockup_* [$inst getName]])} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} $master]} {
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set load [scan_load [$out getNet]]
        if {$load ne "NULL"} {
          return $load
        }
      }
    }
  }
  return NULL
}
set segment_of {}
set segment_length {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[?(\d+)\]?$} [string map {\\ {}} [$bterm getName]] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$net ne "NULL"} {
    set load [scan_load $net]
    if {$load eq "NULL"} {
      break
    }
    set inst [$load getInst]
    if {[dict exists $segment_of [$inst getName]]} {
      error "eco: the scan chains of the start meet at [$inst getName]"
    }
    dict set segment_of [$inst getName] $chain
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  dict set segment_length $chain $length
}
if {[dict size $segment_length] == 0} {
  error "eco: no scan chain traced from the scan inputs"
}
puts "eco: chain segments of the start, by scan input: $segment_length"

# the chains: each new flop goes into a segment that has gained the fewest, ahead of the nearest scan
# flop of the same gated branch there, taking over its scan input, so that no net gains a load
set taken {}
set added {}
dict for {chain length} $segment_length {
  dict set added $chain 0
}
foreach flop $eco_flops {
  lassign $flop name master d_reference clock_like reset_reference q_net
  set inst [$block findInst $name]
  set point [dict get $position $name]
  set root_leaf [[$inst findITerm CLK] getNet]
  regexp {^clknet_leaf_\d+_(.*)$} [$root_leaf getName] -> root
  set candidates {}
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {[[$other getMaster] getName] ne $::env(ECO_SCAN_FLOP) || [dict exists $taken $other_name]} {
      continue
    }
    if {[dict exists $position $other_name] || ![dict exists $segment_of $other_name]} {
      continue
    }
    set clock [[$other findITerm CLK] getNet]
    if {$clock ne "NULL" && [string match "clknet_leaf_*_$root" [$clock getName]]} {
      lappend candidates $other
    }
  }
  set fewest {}
  foreach other $candidates {
    lappend fewest [dict get $added [dict get $segment_of [$other getName]]]
  }
  set fewest [expr {[llength $fewest] ? [tcl::mathfunc::min {*}$fewest] : 0}]
  set best NULL
  set best_distance 1e18
  foreach other $candidates {
    if {[dict get $added [dict get $segment_of [$other getName]]] > $fewest} {
      continue
    }
    set d [distance [center $other] $point]
    if {$d < $best_distance} {
      set best $other
      set best_distance $d
    }
  }
  if {$best eq "NULL"} {
    error "eco: no scan flop of $root ahead of which $name can go"
  }
  set chain [dict get $segment_of [$best getName]]
  dict incr added $chain
  dict set taken [$best getName] 1
  dict set taken $name 1
  set scan_in [$best findITerm SCD]
  set chain_net [$scan_in getNet]
  $scan_in disconnect
  $scan_in connect [$block findNet $q_net]
  [$inst findITerm SCD] connect $chain_net
  set enable [nearest $scan_enable_nets $point $max_fanout]
  if {$enable eq "NULL"} {
    error "eco: no scan enable net with a free load for $name"
  }
  [$inst findITerm SCE] connect $enable
  puts $record "stitched $name into the segment of scan input $chain ahead of [$best getName], scan in from [$chain_net getName], enable [$enable getName]"
}
puts $record "flops added to the chain segments, by scan input: $added"

# new cells into the sites nearest their place
dict for {name point} $position {
  set inst [$block findInst $name]
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
# every net whose pins changed, or that joins a new, resized or moved cell, is routed again, with
# antennas repaired on the new routes
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc route_eco {start_pins start_cells record round} {
  set block [ord::get_db_block]
  set changed {}
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set name [$net getName]
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [lsort $names]} {
      dict set changed $name $net
    }
  }
  dict for {name state} [cell_states] {
    if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $state} {
      continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $record "rerouted net $name (round $round)"
  }
  puts "eco: [dict size $changed] nets routed again in round $round"
  global_route -end_incremental
  repair_antennas -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc_$round.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antenna_$round.log
}

# only new cells move, every start cell held where it stands
proc legalize_new {new_names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set new_names $position
legalize_new $new_names
route_eco $start_nets $before $record 1
extract_routed 6_0_eco
report_worst_slack -max
report_worst_slack -min

# timing repair touches the new cells and the nets that they drive alone: every start cell is
# held, and hold is mended only where it is missed, since many start paths sit inside the flow's
# hold margin by design
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
for {set round 2} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts "eco: round $round starts at setup [format %.3f $setup] ns, hold [format %.3f $hold] ns"
  if {$setup >= $::env(ECO_SETUP_MARGIN) && $hold >= 0} {
    break
  }
  remove_fillers
  set round_pins [net_pins]
  set round_cells [cell_states]
  global_route -start_incremental
  if {$setup < $::env(ECO_SETUP_MARGIN)} {
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose {*}$::env(ECO_HOLD_ARGS)
  }
  dict for {name state} [cell_states] {
    if {![dict exists $round_cells $name] || [dict get $round_cells $name] ne $state} {
      dict set new_names $name 1
      set inst [$block findInst $name]
      if {![dict exists $round_cells $name]} {
        puts $record "added cell $name [[$inst getMaster] getName] (repair, round $round)"
      } else {
        puts $record "resized cell $name [[$inst getMaster] getName] (repair, round $round)"
      }
    }
  }
  legalize_new $new_names
  route_eco $round_pins $round_cells $record $round
  extract_routed 6_0_eco
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}

# every cell that the ECO added, removed, resized or moved, against the start
set after [cell_states]
dict for {name state} $after {
  if {![dict exists $before $name]} {
    puts $record "final added $name [lindex $state 0]"
  } elseif {[lindex [dict get $before $name] 0] ne [lindex $state 0]} {
    puts $record "final resized $name [lindex [dict get $before $name] 0] to [lindex $state 0]"
  } elseif {[dict get $before $name] ne $state} {
    puts $record "final moved $name"
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    puts $record "final removed $name [lindex $state 0]"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
close $record

report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_capacitance -max_slew -max_fanout -violators

write_db $::env(RESULTS_DIR)/6_1_fill.odb
