source $::env(FLOW_SCRIPTS)/clock_procs.tcl

rename_instance_nets
buffer_bare_clocks $::env(CLOCK_ROOT_BUFFER)

# placement repair can take out the buffer of an input that meets a register at once (scan_in), so
# every input that switches and meets logic gets one back, and every port buffer is kept from later
# repairs, which took out the one of s_ref_tvalid at global route
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $::env(BALANCED_CLOCKS)} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
      -buffer_name ${name}_port_buffer -net_name ${name}_port
    puts "port buffers: [$bterm getName] had none"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
}

# constraints again, now that port budgets count from the mean arrival of the tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

balance_clock_roots $::env(BALANCED_CLOCKS) $::env(CLOCK_BALANCE_BUFFER) $::env(CLOCK_BALANCE_BUFFERS) \
  $::env(CLOCK_BALANCE_TOLERANCE)

attach_memory_clocks $::env(MEMORY_CLOCK_BUFFER)
report_memory_clocks
delay_memory_inputs $::env(MEMORY_MASTERS) $::env(MEMORY_HOLD_CELL) $::env(SRAM_HOLD_MARGIN)

set_hold_classes
repair_timing_helper
clear_hold_classes
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# the partitions' registers lie behind their clock pins by the insertion delay of their views, and
# the tree is built to meet the top's registers there
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "search_partition"} {
    continue
  }
  foreach clock $::env(BALANCED_CLOCKS) {
    set pin [get_pins [$inst getName]/$clock]
    puts [format "clock tree: %s at %s/%s %.3f ns, the top's registers at a mean of %.3f ns" \
      $clock [$inst getName] $clock [get_property $pin arrival_max_rise] [mean_arrival $clock]]
  }
}

report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
