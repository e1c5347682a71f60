# a net named as an instance (the buffers of the scan_en tree) stops Verilog readers of the
# netlist, so such a net takes a suffix
proc rename_instance_nets {} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
  }
}

# the tree builder can leave a clock of a few registers without a tree, so such a clock gets one
# buffer at its port
proc buffer_bare_clocks {buffer} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      set tree_cells 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
          incr tree_cells
        }
      }
      if {$tree_cells == 0} {
        insert_buffer -buffer_cell $buffer -net [get_nets [$net getName]] \
          -buffer_name [get_full_name $clock]_root -net_name [get_full_name $clock]_root
        puts "clock tree: [get_full_name $clock] had none, one buffer added at its port"
      }
    }
  }
}

proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# scan shift drives both clock ports from one tester clock, so every other tree is delayed at its
# root to the mean latency of the first, and paths between the domains keep their hold in shift
proc balance_clock_roots {clocks buffer limit tolerance} {
  set reference [lindex $clocks 0]
  set target [expr {[mean_arrival $reference] - $tolerance}]
  foreach clock [lrange $clocks 1 end] {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    set added 0
    while {[mean_arrival $clock] < $target && $added < $limit} {
      set root [get_nets -of_objects [get_ports $port]]
      insert_buffer -buffer_cell $buffer -net $root -buffer_name ${clock}_delay -net_name ${clock}_delay
      estimate_parasitics -placement
      incr added
    }
    puts [format "clock tree: %s %d buffers at its root, mean latency %.3f ns against %.3f ns of %s" \
      $clock $added [mean_arrival $clock] [mean_arrival $reference] $reference]
  }
}

# the memories' inputs need up to 0.9 ns of hold at the slow corner, which a memory clocked with
# the registers around it paid for in delay cells. Their clock pins come off the tree before it is
# built, and each memory takes its edge after the tree from a buffer on the first net below the root
# of its gated branch that has the root's polarity. A buffer on the root net itself loaded the
# clock gate and made the whole branch late
proc detach_memory_clocks {pattern terms} {
  set ::memory_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach term $terms {
      set iterm [$inst findITerm $term]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      dict lappend ::memory_clocks [[$iterm getNet] getName] [list [$inst getName] $term]
      $iterm disconnect
    }
  }
  puts "memory clocks: [llength [concat {*}[dict values $::memory_clocks]]] pins off [dict size $::memory_clocks] clock nets"
}

proc tree_output {inst} {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# the nets of the first tree level below a root with the root's polarity
proc first_level_nets {root} {
  set level [list [list $root 0]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next {}
    foreach entry $level {
      lassign $entry net inverted
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [tree_output $inst]
        if {$output eq ""} {
          continue
        }
        lappend next [list $output [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
      }
    }
    set found [lmap entry $next {expr {[lindex $entry 1] ? [continue] : [lindex $entry 0]}}]
    if {[llength $found] > 0} {
      return $found
    }
    set level $next
  }
  return ""
}

# the register clock pins of the branch below a root net, through its tree
proc branch_registers {root} {
  set pins {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [tree_output $inst]
      if {$output ne ""} {
        lappend nets $output
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/CLK
      }
    }
  }
  return $pins
}

proc mean_pin_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# latest arrival of each cell that drives some of the pins: {cell arrival ...}
proc group_drivers {pins} {
  set drivers [dict create]
  foreach pin [get_pins $pins] {
    set arrival [get_property $pin arrival_max_rise]
    set driver [get_full_name [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]]
    if {![dict exists $drivers $driver] || [dict get $drivers $driver] < $arrival} {
      dict set drivers $driver $arrival
    }
  }
  return $drivers
}

# step down the size of each driver of a group whose pins lead the group's latest by more
# than lead, as long as they still lead, and keep a step only if the latest doesn't move
proc balance_clock_group {pins sizes lead} {
  set drivers [group_drivers $pins]
  set latest [tcl::mathfunc::max {*}[dict values $drivers]]
  set resized 0
  dict for {driver arrival} $drivers {
    foreach size $sizes {
      if {$arrival >= $latest - $lead} {
        break
      }
      set before [[[[ord::get_db_block] findInst $driver] getMaster] getName]
      replace_cell $driver $size
      estimate_parasitics -placement
      set arrival [dict get [group_drivers $pins] $driver]
      if {$arrival > $latest} {
        replace_cell $driver $before
        estimate_parasitics -placement
        break
      }
      incr resized
    }
  }
  puts "clock tree: $resized size steps on [dict size $drivers] drivers of [llength $pins] clock pins"
}

proc attach_memory_clocks {buffer} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set index 0
  dict for {root pins} $::memory_clocks {
    set net [$block findNet $root]
    if {$net eq "NULL"} {
      utl::error FLW 945 "memory clock net $root is gone after the clock tree"
    }
    set taps [first_level_nets $net]
    if {[llength $taps] == 0} {
      utl::error FLW 946 "no tree level below memory clock net $root"
    }
    set registers [branch_registers $net]
    if {[llength $registers] == 0} {
      utl::error FLW 949 "no register below memory clock net $root"
    }
    set macros {}
    foreach pin $pins {
      dict lappend macros [lindex $pin 0] [lindex $pin 1]
    }
    dict for {name terms} $macros {
      set inst [$block findInst $name]
      set box [[$inst findITerm [lindex $terms 0]] getBBox]
      set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

      # the tap whose driver stands nearest the memory's clock pin, among those under the library's
      # fanout limit of 8
      set best ""
      foreach tap $taps {
        if {[llength [$tap getITerms]] > 8} {
          continue
        }
        foreach iterm [$tap getITerms] {
          if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $tap $x $y]
            }
          }
        }
      }
      if {$best eq ""} {
        utl::error FLW 948 "every tree net below $root drives 8 loads"
      }
      lassign $best distance tap x y

      set clock [odb::dbInst_create $block $master memory_clock_buffer_$index]
      set output [odb::dbNet_create $block memory_clock_$index]
      $output setSigType CLOCK
      [$clock findITerm A] connect $tap
      [$clock findITerm X] connect $output
      foreach term $terms {
        [$inst findITerm $term] connect $output
      }
      $clock setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
      $clock setPlacementStatus PLACED

      # on a shallow branch the first level can stand so close to the registers that the memory
      # takes its edge after them, and the root serves instead, from a buffer beside the clock gate.
      # Elsewhere the root is left alone, since a load on it delays the whole branch
      estimate_parasitics -placement
      set level_advance [expr {[mean_pin_arrival $registers] - [get_property [get_pins $name/[lindex $terms 0]] arrival_max_rise]}]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$level_advance <= 0 && $driver ne "" && [llength [$net getITerms]] <= 8} {
        [$clock findITerm A] disconnect
        [$clock findITerm A] connect $net
        $clock setLocation {*}[$driver getLocation]
        estimate_parasitics -placement
        set root_advance [expr {[mean_pin_arrival $registers] - [get_property [get_pins $name/[lindex $terms 0]] arrival_max_rise]}]
        if {$root_advance <= $level_advance} {
          [$clock findITerm A] disconnect
          [$clock findITerm A] connect $tap
          $clock setLocation [expr {($x + $pin_x) / 2}] [expr {($y + $pin_y) / 2}]
        }
        puts [format "memory clocks: %s %.3f ns ahead from the first tree level, %.3f ns from the root, %s taken" \
          $name $level_advance $root_advance [expr {$root_advance > $level_advance ? "the root" : "the first level"}]]
      }
      $clock setDoNotTouch 1
      incr index
    }
  }
  estimate_parasitics -placement
}

# the advance of each memory's clock on the mean arrival at the registers of its clock
proc report_memory_clocks {} {
  foreach clock [all_clocks] {
    set mean([get_full_name $clock]) [mean_arrival $clock]
  }
  dict for {root pins} $::memory_clocks {
    foreach pin $pins {
      set name [join $pin /]
      set arrival [get_property [get_pins $name] arrival_max_rise]
      set clocks [get_property [get_pins $name] clocks]
      set advance [expr {$mean([get_full_name [lindex $clocks 0]]) - $arrival}]
      puts [format "memory clocks: %s at %.3f ns, %.3f ns ahead of the registers" $name $arrival $advance]
    }
  }
}

# the memories' inputs then miss hold by less than one delay cell gives, where the repair strung two
# or more, so each net into a memory that misses takes one delay cell at its memory pins first
proc delay_memory_inputs {pattern cell margin} {
  set block [ord::get_db_block]
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set path [find_timing_paths -to $pin -path_delay min]
      if {[llength $path] > 0 && [get_property [lindex $path 0] slack] < $margin} {
        dict lappend groups [$net getName] [get_full_name $pin]
      }
    }
  }
  set index 0
  dict for {net pins} $groups {
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name memory_hold \
      -net_name memory_hold_net
    incr index
  }
  estimate_parasitics -placement
  puts "memory inputs: $index delay cells on [llength [concat {*}[dict values $groups]]] pins"
}

# hold margins by class of path. Repair works to HOLD_SLACK_MARGIN everywhere, so the SRAM inputs
# and the port registers get the difference to their own margin as hold uncertainty at their clock
# pins, which is taken off again before the stage writes its constraints
proc set_hold_classes {} {
  set block [ord::get_db_block]
  set sram_pins {}
  set port_pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $::env(MEMORY_MASTERS) $master]} {
      foreach name $::env(MEMORY_CLOCK_PINS) {
        lappend sram_pins [$inst getName]/$name
      }
    } elseif {[info exists ::env(PARTITION_MASTER)] && $master eq $::env(PARTITION_MASTER)} {
      foreach name $::env(BALANCED_CLOCKS) {
        lappend port_pins [$inst getName]/$name
      }
    }
  }
  set inputs [lmap port [all_inputs -no_clocks] {
    expr {[get_full_name $port] in $::env(HOLD_CLASS_EXCLUDED_PORTS) ? [continue] : $port}
  }]
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    if {[get_full_name $cell] eq ""} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 1} {
      lappend port_pins [get_full_name $clock_pin]
    }
  }
  set port_pins [lsort -unique $port_pins]

  set ::hold_class_pins {}
  foreach {class pins margin} [list sram $sram_pins $::env(SRAM_HOLD_MARGIN) port $port_pins $::env(PORT_HOLD_MARGIN)] {
    set uncertainty [expr {max(0.0, $::env(CLOCK_HOLD_UNCERTAINTY) + $margin - $::env(HOLD_SLACK_MARGIN))}]
    if {[llength $pins] > 0} {
      set_clock_uncertainty -hold $uncertainty [get_pins $pins]
      lappend ::hold_class_pins {*}$pins
    }
    puts [format "hold classes: %s margin %.3f ns on %d clock pins" $class $margin [llength $pins]]
  }
}

proc clear_hold_classes {} {
  if {[info exists ::hold_class_pins] && [llength $::hold_class_pins] > 0} {
    unset_clock_uncertainty -hold [get_pins $::hold_class_pins]
  }
  set ::hold_class_pins {}
}
