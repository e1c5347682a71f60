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
