set core_period 7.14
set ring_period 50.0

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# input streams, from the frame-store DMA next to the west edge
set outside [at_mean_arrival core_clk]
set stream_budget 2.9
set stream_inputs [get_ports {s_cur_tdata[*] s_cur_tvalid s_cur_tlast s_cur_tuser s_ref_tdata[*] s_ref_tvalid s_ref_tlast s_ref_tuser}]
set stream_readies [get_ports {s_cur_tready s_ref_tready}]
set_input_delay {*}$outside -max $stream_budget $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max $stream_budget $stream_readies
set_output_delay {*}$outside -min 0.0 $stream_readies

# output stream, to sub-pel refinement far from the east edge
set output_budget 3.6
set output_beats [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser m_out_tid[*]}]
set_output_delay {*}$outside -max $output_budget $output_beats
set_output_delay {*}$outside -min 0.0 $output_beats
set_input_delay {*}$outside -max $output_budget [get_ports m_out_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_out_tready]

# test controls
set test_budget [expr {0.45 * $core_period}]
set test_inputs [get_ports {scan_in[*] scan_en test_mode bist_en bist_start}]
set test_outputs [get_ports {scan_out[*] bist_done bist_fail}]
set_input_delay {*}$outside -max $test_budget $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max $test_budget $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# register ring; ring_rst_n is released on a ring clock edge, so it is timed
# here for recovery and removal
set outside [at_mean_arrival ring_clk]
set ring_budget 25.0
set ring_inputs [get_ports {ring_rst_n ring_si ring_shift ring_capture ring_update}]
set_input_delay {*}$outside -max $ring_budget $ring_inputs
set_input_delay {*}$outside -min 0.0 $ring_inputs
set_output_delay {*}$outside -max $ring_budget [get_ports ring_so]
set_output_delay {*}$outside -min 0.0 [get_ports ring_so]

# crossings
# configuration, capture request, acknowledge and snapshot cross as toggles
# through synchronizers of two or more stages or as data held across them, so
# one core period from the launching edge keeps every bit settled ahead of the
# stages that qualify it
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# the clocks are asynchronous, so the bounds above replace hold between them
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# a ring reset clears the core's ring reset synchronizer at once, while the
# update flag that it clears takes four core edges to load, so one core period
# past the ring port budget keeps the level ahead of the flag
set_max_delay [expr {$ring_budget + $core_period}] -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]

# core_rst_n is asynchronous: it clears the reset synchronizer and the ring
# node's core reset synchronizer, which must be asserted before an
# acknowledge cleared by the same reset has crossed its three ring stages
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# the synchronized core reset reaches in each partition only the first stages of its reset
# synchronizer and of its ring node's core reset synchronizer (the partition's sign-off finds its
# core_rst_n in four reset crossings and nothing else), which take it as an asynchronous level, so
# it is bounded as the core_rst_n pin is, one period of wire from the top's synchronizer
set reset_release [get_pins {u_reset_sync.u_release.stage_q[1]*/CLK}]
set partition_resets [get_pins {u_partition*/core_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $reset_release -to $partition_resets
set_false_path -hold -from $reset_release -to $partition_resets
