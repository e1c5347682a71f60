set block [ord::get_db_block]

# a net named as an instance (the buffers of the scan_en tree) stops Verilog readers of the
# netlist, so such a net takes a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# the tree builder can leave a clock of a few registers without a tree, so such a clock gets one
# buffer at its port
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
      insert_buffer -buffer_cell $::env(CLOCK_ROOT_BUFFER) -net [get_nets [$net getName]] \
        -buffer_name [get_full_name $clock]_root -net_name [get_full_name $clock]_root
      puts "clock tree: [get_full_name $clock] had none, one buffer added at its port"
    }
  }
}

# constraints again, now that port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

# scan shift drives both clock ports from one tester clock, so every other tree is delayed at its
# root to the mean latency of the first, and paths between the domains keep their hold in shift
proc mean_arrival {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set reference [lindex $::env(BALANCED_CLOCKS) 0]
set target [expr {[mean_arrival $reference] - $::env(CLOCK_BALANCE_TOLERANCE)}]
foreach clock [lrange $::env(BALANCED_CLOCKS) 1 end] {
  set port [get_full_name [get_property [get_clocks $clock] sources]]
  set added 0
  while {[mean_arrival $clock] < $target && $added < $::env(CLOCK_BALANCE_BUFFERS)} {
    set root [get_nets -of_objects [get_ports $port]]
    insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net $root -buffer_name ${clock}_delay -net_name ${clock}_delay
    estimate_parasitics -placement
    incr added
  }
  puts [format "clock tree: %s %d buffers at its root, mean latency %.3f ns against %.3f ns of %s" \
    $clock $added [mean_arrival $clock] [mean_arrival $reference] $reference]
}

attach_memory_clocks $::env(MEMORY_CLOCK_BUFFER)
report_memory_clocks

# the tree builder hangs the copies of the capture flops' branch buffer on leaves of one to three
# copies, so the copies on lightly loaded leaves clock their flops early. Those step down a size
balance_clock_group $::window_pair_clock_pins $::env(CLOCK_GROUP_SIZES) [expr {$::env(CLOCK_GROUP_SPREAD) / 2}]
delay_memory_inputs $::env(MEMORY_MASTERS) $::env(MEMORY_HOLD_CELL) $::env(SRAM_HOLD_MARGIN)

set_hold_classes
repair_timing_helper
source $::env(FLOW_SCRIPTS)/partition_shift_hold.tcl
clear_hold_classes
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_memory_clocks

# both windows take one edge, and their capture flops another
proc spread {name pins} {
  set arrivals {}
  foreach pin [get_pins $pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  puts [format "clock tree: %s, %d clock pins, late arrivals %.3f to %.3f ns" $name [llength $arrivals] $low $high]
  if {$high - $low > $::env(CLOCK_GROUP_SPREAD)} {
    utl::error FLW 941 "$name spreads [format %.3f [expr {$high - $low}]] ns, over $::env(CLOCK_GROUP_SPREAD) ns"
  }
}
spread "window pair" $::window_pair_memory_pins
spread "window pair capture flops" $::window_pair_clock_pins

foreach scene {slow fast} {
  puts [format "clock tree: %s corner, worst setup %.3f ns, worst hold %.3f ns" $scene \
    [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  report_clock_latency -scenes $scene
}
