# exceptions of the top's modes that end on the partitions' pins, restated for flat timing, where
# those pins are module pins and no longer endpoints

# the synchronized core reset, bounded to each partition's core_rst_n by the top and from it by
# the partition, each by one core period, so flat timing bounds it by both through the pin
if {[llength [get_clocks -quiet core_clk]] > 0} {
  set reset_release [get_pins {u_reset_sync.u_release.stage_q[1]*/CLK}]
  set partition_resets [get_pins {u_partition*/core_rst_n}]
  set reset_bound [expr {2 * [get_property [get_clocks core_clk] period]}]
  set_max_delay $reset_bound -ignore_clock_latency -from $reset_release -through $partition_resets
  set_false_path -hold -from $reset_release -through $partition_resets
}

# in shift, scan_en holds every scan flop's SCE at 1, so the flop takes SCD and its D is not
# sampled. Only the two levels' own constraints time D there, each with both clock pins of a
# partition on one arrival; flat, the tester clock reaches a partition's ring_clk up to 0.3 ns
# after its core_clk and the functional paths from the core to the ring registers miss hold at
# D. Hold is cut only at the D pins whose SCE the timer itself finds at 1
if {[llength [get_clocks -quiet scan_clk]] > 0} {
  set unsampled {}
  foreach enable [get_pins -hierarchical */SCE] {
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      set flop [get_cells -of_objects $enable]
      lappend unsampled [get_pins -of_objects $flop -filter "lib_pin_name == D"]
    }
  }
  set_false_path -hold -to $unsampled
  puts "flat: hold cut at [llength $unsampled] D pins of scan flops held in shift"
}
